MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_THREADS := 3
MODEL_SECONDS := 300
RUMUR := rumur

# $(call model_check,name,source): generate, compile and run one verifier
define model_check
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$1.c $2
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$1 $(MODEL_BUILD)/$1.c -lpthread
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$1 > $(MODEL_BUILD)/$1.log 2>&1 || status=$$?; \
	tail -n 3 $(MODEL_BUILD)/$1.log; \
	if [ $$status -eq 124 ]; then echo "$1: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$1.log; then \
	  echo "$1: FAIL, see $(MODEL_BUILD)/$1.log"; exit 1; fi; \
	echo "$1: PASS"
endef

model_name = $(word 1,$(subst =, ,$1))
model_value = $(word 2,$(subst =, ,$1))

# $(call model_variant,name,source,NAME=value ...): copy of a model with constants changed
define model_variant
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach c,$3,-e 's/^  $(call model_name,$c): .*;/  $(call model_name,$c): $(call model_value,$c);/') $2 > $(MODEL_BUILD)/$1.m
	@$(foreach c,$3,grep -q '^  $(call model_name,$c): $(call model_value,$c);' $(MODEL_BUILD)/$1.m || { echo "model: $(call model_name,$c) not found in $2"; exit 1; };)
endef

# $(call model_fault,name,source,NAME=value ...,message): the variant must fail with message
define model_fault
	$(call model_variant,$1,$2,$3)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$1.c $(MODEL_BUILD)/$1.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$1 $(MODEL_BUILD)/$1.c -lpthread
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$1 > $(MODEL_BUILD)/$1.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$4' $(MODEL_BUILD)/$1.log; then \
	  echo "$1: counterexample found ($4)"; \
	else \
	  echo "$1: FAIL, expected a counterexample with '$4'"; exit 1; fi
endef

.PHONY: model model-faults

model:
	@mkdir -p $(MODEL_BUILD)
	$(call model_variant,link_flight1,$(MODEL_SOURCE)/link.m,FLIGHT=1)
	$(call model_check,link_flight1,$(MODEL_BUILD)/link_flight1.m)
	$(call model_variant,link_flight2,$(MODEL_SOURCE)/link.m,OUTBOUND_DEPTH=1 LIVENESS_CHECK=0)
	$(call model_check,link_flight2,$(MODEL_BUILD)/link_flight2.m)
	$(call model_check,tag_tracker,$(MODEL_SOURCE)/tag_tracker.m)

# each fix of the models turned off in turn, and the loss that the link model accepts
model-faults:
	$(call model_fault,link_no_hold_back,$(MODEL_SOURCE)/link.m,HOLD_BACK=0,write applied and counted as dropped)
	$(call model_fault,link_no_store_in_training,$(MODEL_SOURCE)/link.m,STORE_IN_TRAINING=0,packet sent to a side that cannot store it)
	$(call model_fault,link_no_completer_discard,$(MODEL_SOURCE)/link.m,COMPLETER_DISCARD=0,response of an earlier session accepted)
	$(call model_fault,link_no_training_down,$(MODEL_SOURCE)/link.m,TRAINING_DOWN=0,doorbell credits are conserved)
	$(call model_fault,link_no_doorbell_grant,$(MODEL_SOURCE)/link.m,DOORBELL_GRANT=0,doorbell credits are conserved)
	$(call model_fault,link_no_fields_in_training,$(MODEL_SOURCE)/link.m,FIELDS_IN_TRAINING=0,doorbell credits are conserved)
	$(call model_fault,link_short_lock,$(MODEL_SOURCE)/link.m,LOCK_TRAINS=5,doorbell grants above the free entries)
	$(call model_fault,link_shorter_lock,$(MODEL_SOURCE)/link.m,FLIGHT=1 LOCK_TRAINS=2,write with data that is not its own)
	$(call model_fault,link_no_keep_doorbells,$(MODEL_SOURCE)/link.m,KEEP_DOORBELLS=0,every doorbell reaches the far mailbox once and in order)
	$(call model_fault,link_no_tail_count,$(MODEL_SOURCE)/link.m,COUNT_TAIL_WRITES=0,every write is applied or counted as dropped exactly once)
	$(call model_fault,link_no_drain_doorbells,$(MODEL_SOURCE)/link.m,DRAIN_DOORBELLS=0,every doorbell reaches the far mailbox once and in order)
	$(call model_fault,link_flush_before_reports,$(MODEL_SOURCE)/link.m,FLUSH_AFTER_REPORTS=0,every doorbell reaches the far mailbox once and in order)
	$(call model_fault,link_far_down_loss,$(MODEL_SOURCE)/link.m,FAR_DOWN_LOSS=0,lost at a far side already down)
	$(call model_fault,tag_tracker_tail_at_release,$(MODEL_SOURCE)/tag_tracker.m,TAIL_RULE=0,tags of each ID chained in allocation order)
	$(call model_fault,tag_tracker_hang,$(MODEL_SOURCE)/tag_tracker.m,TAIL_RULE=0 CHAIN_CHECK=0 TAGS=2 IDS=1,liveness property)
	$(call model_fault,tag_tracker_no_bypass,$(MODEL_SOURCE)/tag_tracker.m,TAIL_RULE=2,tags of each ID chained in allocation order)
