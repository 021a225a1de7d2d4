# the outline and pins are frozen at release 1.2, so the block's abstract must be that release's
# file byte for byte; the digest is of release 1.2's sabie_c2c.lef (run release-1.2)
LEF_FROZEN_SHA256 := 4c774e41d54c3e8b52f956823d626c07b1f554154ce8c492f8f5cad8f9eaa8df
LEF_FROZEN_DIR ?= $(HANDOFF_CHECKS)/lef_frozen
lef_frozen_check = test -f $(1) && echo "$(LEF_FROZEN_SHA256)  $(1)" | sha256sum --quiet -c -

.PHONY: check-lef-frozen check-lef-frozen-bad

check-lef-frozen:
	@$(call lef_frozen_check,$(lef_view)) && echo "LEF FROZEN CHECK PASS: $(lef_view) is release 1.2's abstract" || \
		{ echo "LEF FROZEN CHECK FAIL: $(lef_view) differs from release 1.2's abstract or is missing"; exit 1; }

# a copy with the die moved by one database unit must fail
check-lef-frozen-bad:
	@mkdir -p $(LEF_FROZEN_DIR)
	@test -f $(lef_view) || { echo "LEF FROZEN CHECK FAIL: $(lef_view) is missing"; exit 1; }
	@sed -f tests/cases/lef_frozen_origin.sed $(lef_view) > $(LEF_FROZEN_DIR)/moved.lef
	@! cmp -s $(lef_view) $(LEF_FROZEN_DIR)/moved.lef || { echo "lef_frozen_origin: the edit changed nothing"; exit 1; }
	@if $(call lef_frozen_check,$(LEF_FROZEN_DIR)/moved.lef) 2>/dev/null; then \
		echo "lef_frozen_origin: the check passed a bad input"; exit 1; \
	else \
		echo "lef_frozen_origin: the check failed as it must"; \
	fi
