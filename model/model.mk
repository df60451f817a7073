MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))murphi
MODEL_BUILD ?= build/murphi
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

# run name, model file, constant overrides (comma separated) and the expected result
MODEL_RUNS := \
  messages:lfe_messages::pass \
  pipeline_base:lfe_slice_pipeline::pass \
  pipeline_eco:lfe_slice_pipeline:ECO=true:pass \
  pipeline_progress:lfe_slice_pipeline:PROGRESS=true,ENQUEUES=1:pass \
  pipeline_rtl:lfe_slice_pipeline:RTL_REREAD=true,CELLS=3:pass \
  pipeline_rtl_progress:lfe_slice_pipeline:RTL_REREAD=true,CELLS=3,PROGRESS=true,ENQUEUES=1:pass \
  pipeline_rtl_eco:lfe_slice_pipeline:RTL_REREAD=true,CELLS=3,ECO=true:pass \
  pipeline_rtl_eco_progress:lfe_slice_pipeline:RTL_REREAD=true,CELLS=3,ECO=true,PROGRESS=true,ENQUEUES=1:pass \
  pipeline_rtl_one_bank:lfe_slice_pipeline:RTL_REREAD=true,BANKS=1,CELLS=2,ENQUEUES=3:pass \
  pipeline_list1_progress:lfe_slice_pipeline:CELLS=2,LIST_DEPTH=1,OWED=2,PROGRESS=true:pass \
  pipeline_eco_list1_progress:lfe_slice_pipeline:CELLS=2,LIST_DEPTH=1,OWED=2,ECO=true,PROGRESS=true:pass \
  pipeline_rtl_list1_progress:lfe_slice_pipeline:RTL_REREAD=true,CELLS=2,LIST_DEPTH=1,PROGRESS=true:pass \
  pipeline_rtl_eco_list1_progress:lfe_slice_pipeline:RTL_REREAD=true,CELLS=2,LIST_DEPTH=1,ECO=true,PROGRESS=true:pass \
  pipeline_rtl_list1_owed_progress:lfe_slice_pipeline:RTL_REREAD=true,CELLS=2,LIST_DEPTH=1,PLANS=1,OWED=2,PROGRESS=true:pass \
  pipeline_rtl_eco_list1_owed_progress:lfe_slice_pipeline:RTL_REREAD=true,CELLS=2,LIST_DEPTH=1,PLANS=1,OWED=2,ECO=true,PROGRESS=true:pass \
  messages_no_route_hold:lfe_messages:MUTANT=2:fail \
  pipeline_no_enqueue_wait:lfe_slice_pipeline:MUTANT=3:fail \
  pipeline_rtl_move_pending:lfe_slice_pipeline:RTL_REREAD=true,BANKS=1,CELLS=2,ENQUEUES=3,MUTANT=7:fail \
  pipeline_rtl_read_owned:lfe_slice_pipeline:RTL_REREAD=true,CELLS=3,MUTANT=8:fail \
  pipeline_rtl_no_close_wait:lfe_slice_pipeline:RTL_REREAD=true,CELLS=3,MUTANT=9:fail \
  pipeline_rtl_no_slot_clear:lfe_slice_pipeline:RTL_REREAD=true,CELLS=3,MUTANT=10:fail \
  pipeline_rtl_eco_no_clear:lfe_slice_pipeline:RTL_REREAD=true,CELLS=3,ECO=true,MUTANT=11:fail \
  pipeline_rtl_eco_hit_holds_move:lfe_slice_pipeline:RTL_REREAD=true,CELLS=3,ECO=true,MUTANT=12:fail \
  pipeline_dequeue_waits:lfe_slice_pipeline:CELLS=2,LIST_DEPTH=1,OWED=2,PROGRESS=true,MUTANT=13:fail \
  pipeline_rtl_dequeue_waits:lfe_slice_pipeline:RTL_REREAD=true,CELLS=2,LIST_DEPTH=1,PROGRESS=true,MUTANT=13:fail

.PHONY: model
model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; \
	  file=$${rest%%:*}; rest=$${rest#*:}; \
	  override=$${rest%%:*}; expect=$${rest#*:}; \
	  source=$(MODEL_BUILD)/$$name.m; \
	  cp $(MODEL_DIR)/$$file.m $$source; \
	  for setting in $$(echo $$override | tr , ' '); do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$constant: [a-z0-9]*;/  $$constant: $$value;/" $$source; \
	    grep -q "^  $$constant: $$value;" $$source || { echo "model: $$name: cannot set $$setting"; exit 1; }; \
	  done; \
	  $(RUMUR) --quiet --threads 2 --deadlock-detection off --output $(MODEL_BUILD)/$$name.c $$source || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log | tail -1); \
	  if [ $$code -eq 124 ]; then result=timeout; \
	  elif [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then result=pass; \
	  elif grep -q 'error(s) found' $(MODEL_BUILD)/$$name.log; then result=fail; \
	  else result=crash; fi; \
	  echo "model: $$name: $$result ($$states, $$seconds s), expected $$expect"; \
	  if [ "$$result" != "$$expect" ]; then status=1; fi; \
	done; \
	exit $$status
