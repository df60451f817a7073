# read after the ORFS makefile: every variable the flow sets, one a line
define flow_newline


endef

.PHONY: flow-variables
flow-variables:
	$(file >$(FLOW_VARIABLES),$(foreach V,$(sort $(.VARIABLES)),$(if $(filter file override command,$(firstword $(origin $V))),$(if $(findstring $(flow_newline),$(value $V)),,$(V)=$($V)$(flow_newline)))))
