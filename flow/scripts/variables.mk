# read after the ORFS makefile: every variable the flow sets, one a line, leaving out the
# sign-off target's own settings, so that giving them on the command line rebuilds no stage
define flow_newline


endef

.PHONY: flow-variables
flow-variables:
	$(file >$(FLOW_VARIABLES),$(foreach V,$(sort $(.VARIABLES)),$(if $(filter file override command,$(firstword $(origin $V))),$(if $(filter SIGNOFF_%,$V),,$(if $(findstring $(flow_newline),$(value $V)),,$(V)=$($V)$(flow_newline))))))
