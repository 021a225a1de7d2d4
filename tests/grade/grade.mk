# the grade's configuration and design file may differ from the base's only as the grade needs
GRADE_CHECK_DIR := build/grade_checks
grade_config_files = signoff/sabie_c2c.toml $(1) signoff/sabie_c2c_1p25g.limits.toml design.json $(2)

.PHONY: check-grade-config check-grade-config-bad
check-grade-config:
	python3 tests/grade/compare_config.py $(call grade_config_files,signoff/sabie_c2c_1p25g.toml,design_1p25g.json)

# each bad copy must fail with a named difference
check-grade-config-bad:
	@mkdir -p $(GRADE_CHECK_DIR)
	@for case in $(sort $(wildcard tests/cases/grade_*.sed)); do \
		name=$$(basename $$case .sed); \
		config=signoff/sabie_c2c_1p25g.toml; design=design_1p25g.json; \
		case $$name in \
			grade_design_*) sed -f $$case $$design > $(GRADE_CHECK_DIR)/$$name.json; design=$(GRADE_CHECK_DIR)/$$name.json;; \
			*) sed -f $$case $$config > $(GRADE_CHECK_DIR)/$$name.toml; config=$(GRADE_CHECK_DIR)/$$name.toml;; \
		esac; \
		if python3 tests/grade/compare_config.py signoff/sabie_c2c.toml $$config signoff/sabie_c2c_1p25g.limits.toml design.json $$design \
				> $(GRADE_CHECK_DIR)/$$name.log 2>&1; then \
			echo "$$case: the check passed a bad copy"; exit 1; \
		elif ! grep -q "^FAIL" $(GRADE_CHECK_DIR)/$$name.log; then \
			echo "$$case: the check stopped without a verdict"; tail -3 $(GRADE_CHECK_DIR)/$$name.log; exit 1; \
		else \
			echo "$$case: the check failed as it must"; grep "^FAIL" $(GRADE_CHECK_DIR)/$$name.log; \
		fi; \
	done

# the grade's test programming note is written from the base's by flow/grade_test_note.py
.PHONY: grade-test-note check-grade-test-note check-grade-test-note-bad
grade-test-note:
	python3 flow/grade_test_note.py doc/test_programming.rst doc/test_programming_1p25g.rst

check-grade-test-note:
	python3 flow/grade_test_note.py doc/test_programming.rst doc/test_programming_1p25g.rst --check

check-grade-test-note-bad:
	@mkdir -p $(GRADE_CHECK_DIR)
	@sed -f tests/cases/test_note_base_period.sed doc/test_programming_1p25g.rst > $(GRADE_CHECK_DIR)/test_programming_1p25g.rst
	@if python3 flow/grade_test_note.py doc/test_programming.rst $(GRADE_CHECK_DIR)/test_programming_1p25g.rst --check \
			> $(GRADE_CHECK_DIR)/test_note.log 2>&1; then \
		echo "tests/cases/test_note_base_period.sed: the check passed a bad copy"; exit 1; \
	elif ! grep -q "^FAIL" $(GRADE_CHECK_DIR)/test_note.log; then \
		echo "tests/cases/test_note_base_period.sed: the check stopped without a verdict"; cat $(GRADE_CHECK_DIR)/test_note.log; exit 1; \
	else \
		echo "tests/cases/test_note_base_period.sed: the check failed as it must"; cat $(GRADE_CHECK_DIR)/test_note.log; \
	fi
