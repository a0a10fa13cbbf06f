# Command lines of synthesis and layout

# The router's results depend on its thread count; release 1.0 was laid out at 12.
THREADS ?= 12
SYNTH_EFFORT ?= medium
RUN_LOG = build/flow/run.log

# $(call log_run,what): one line in the run log, before and after a step
log_run = mkdir -p build/flow && echo "$$(date '+%F %T') $(1)" >> $(RUN_LOG)

# $(call synthesize,top,block libraries,black boxes,source files: the whole RTL if left out)
define synthesize
@$(call log_run,start synthesis $(1))
@mkdir -p build/flow/$(1)/synth
SYNTH_TOP=$(1) SYNTH_OUT=build/flow/$(1)/synth SYNTH_FILES="$(if $(4),$(4),$(FLOW_RTL))" \
	SYNTH_SDC=constraints/$(1).sdc SYNTH_BLOCK_LIBS="$(2)" SYNTH_BLACKBOX="$(3)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	gatesyn --run-record build/flow/$(1)/synth/run.json tools/synth.tcl \
	> build/flow/$(1)/synth.log 2>&1 || { tail -30 build/flow/$(1)/synth.log; exit 1; }
@grep -h "FLOW-040" build/flow/$(1)/synth.log || true
@$(call log_run,done synthesis $(1))
endef

# The tree builder spends skew on timing unless it is bounded
CTS_OPTIONS ?= -max_skew 0.15

# $(call layout,level,stage script,log name,extra environment)
define layout
@$(call log_run,start $(2) $(1) $(4))
LEVEL=$(1) FLOW_OUT=build/flow/$(1) NETLIST=build/flow/$(1)/synth/$(1).v THREADS=$(THREADS) \
	PARTITION_VIEWS=build/flow/rrf_partition/views CTS_OPTIONS="$(CTS_OPTIONS)" LAYOUT_HOOK=tools/layout_hook.tcl $(4) \
	laypnr -exit -no_splash -threads $(THREADS) flow/$(2).tcl \
	> build/flow/$(1)/$(3).log 2>&1 || { tail -30 build/flow/$(1)/$(3).log; exit 1; }
@grep -h "WNS\|swapped\|stitched\|left off\|violations:\|fillers:\|view of" build/flow/$(1)/$(3).log || true
@$(call log_run,done $(2) $(1))
endef

# $(call floorplan_check,level,settings file)
define floorplan_check
LEVEL=$(1) FLOW_OUT=build/flow/$(1) FLOW_SETTINGS=$(2) THREADS=$(THREADS) \
	PARTITION_VIEWS=build/flow/rrf_partition/views \
	laypnr -exit -no_splash -threads $(THREADS) checks/floorplan_check.tcl
endef

# $(call route_check,level,level folder,extra environment)
define route_check
LEVEL=$(1) FLOW_OUT=$(2) THREADS=$(THREADS) PARTITION_VIEWS=build/flow/rrf_partition/views \
	LAYOUT_HOOK=tools/layout_hook.tcl $(3) \
	laypnr -exit -no_splash -threads $(THREADS) checks/route_check.tcl
endef
