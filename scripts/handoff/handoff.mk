# Hand-off views of both levels, frozen and after the ECO

# Inputs
# The frozen levels are the flow folders of FLOW_VARIANT, and the ECO levels those of the ECO stage. An ECO folder
# that is missing fails its level.
HANDOFF_OUT ?= build/handoff
QUAD_ECO_HOME ?= $(or $(ECO_QUAD_HOME),$(FLOW_WORK)/roi_quad-eco)
TOP_ECO_HOME ?= $(or $(ECO_TOP_HOME),$(FLOW_WORK)/roi_top-eco)
QUAD_SIGNOFF ?= $(SIGNOFF_OUT)/roi_quad
TOP_SIGNOFF ?= $(SIGNOFF_OUT)/roi_top
QUAD_ECO_SIGNOFF ?= $(SIGNOFF_OUT)/roi_quad_eco
TOP_ECO_SIGNOFF ?= $(SIGNOFF_OUT)/roi_top_eco
QUAD_IDLE_LOG ?= build/idle_power/roi_quad/power.log
TOP_IDLE_LOG ?= build/idle_power/roi_top/power.log
QUAD_ECO_IDLE_LOG ?= build/idle_power/roi_quad-eco/power.log
TOP_ECO_IDLE_LOG ?= build/idle_power/roi_top-eco/power.log

# Extraction rules, used only where sign-off left no parasitics
# The ECO's rules are those of the updated kit, which carry the 15% higher wire capacitance.
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_ECO_RCX_RULES ?= $(or $(KIT_HOME),build/kit)/ihp-sg13g2/rcx_patterns.rules

# Each openroad session takes HANDOFF_THREADS, and make -j runs the levels side by side
HANDOFF_THREADS ?= 1

.PHONY: handoff handoff-frozen handoff-eco
.PHONY: handoff-views-quad-frozen handoff-views-top-frozen handoff-views-quad-eco handoff-views-top-eco
.PHONY: handoff-check-quad-frozen handoff-check-top-frozen handoff-check-quad-eco handoff-check-top-eco

handoff: handoff-frozen handoff-eco

handoff-frozen: handoff-check-quad-frozen handoff-check-top-frozen

handoff-eco: handoff-check-quad-eco handoff-check-top-eco

# Views of one level: LEVEL, STATE, flow folder, sign-off folder, idle power log, partition abstract, rules
handoff_views = HANDOFF_HOME=$(3) HANDOFF_SIGNOFF=$(4) HANDOFF_IDLE_LOG=$(5) HANDOFF_ABSTRACT=$(6) \
  HANDOFF_RCX_RULES=$(7) HANDOFF_VIEWS=$(FLOW_WORK)/views HANDOFF_THREADS=$(HANDOFF_THREADS) \
  bash scripts/handoff/views.sh $(1) $(2) $(HANDOFF_OUT)/$(1)/$(2)

handoff-views-quad-frozen: $(SRAM_VIEWS)
	$(call handoff_views,roi_quad,frozen,$(QUAD_HOME),$(QUAD_SIGNOFF),$(QUAD_IDLE_LOG),$(QUAD_HOME)/abstract,$(HANDOFF_RCX_RULES))

handoff-views-top-frozen:
	$(call handoff_views,roi_top,frozen,$(TOP_HOME),$(TOP_SIGNOFF),$(TOP_IDLE_LOG),$(QUAD_HOME)/abstract,$(HANDOFF_RCX_RULES))

handoff-views-quad-eco: $(SRAM_VIEWS)
	$(call handoff_views,roi_quad,eco,$(QUAD_ECO_HOME),$(QUAD_ECO_SIGNOFF),$(QUAD_ECO_IDLE_LOG),$(QUAD_ECO_HOME)/abstract,$(HANDOFF_ECO_RCX_RULES))

handoff-views-top-eco:
	$(call handoff_views,roi_top,eco,$(TOP_ECO_HOME),$(TOP_ECO_SIGNOFF),$(TOP_ECO_IDLE_LOG),$(QUAD_ECO_HOME)/abstract,$(HANDOFF_ECO_RCX_RULES))

# Read every view back: LEVEL, STATE, sign-off folder
# The top's netlist links against the partition's hand-off views of the same state.
handoff_check = HANDOFF_SIGNOFF=$(3) HANDOFF_PARTITION=$(HANDOFF_OUT)/roi_quad/$(2) HANDOFF_VIEWS=$(FLOW_WORK)/views \
  HANDOFF_THREADS=$(HANDOFF_THREADS) bash scripts/handoff/check.sh $(1) $(2) $(HANDOFF_OUT)/$(1)/$(2)

handoff-check-quad-frozen: handoff-views-quad-frozen
	$(call handoff_check,roi_quad,frozen,$(QUAD_SIGNOFF))

handoff-check-top-frozen: handoff-views-top-frozen handoff-views-quad-frozen
	$(call handoff_check,roi_top,frozen,$(TOP_SIGNOFF))

handoff-check-quad-eco: handoff-views-quad-eco
	$(call handoff_check,roi_quad,eco,$(QUAD_ECO_SIGNOFF))

handoff-check-top-eco: handoff-views-top-eco handoff-views-quad-eco
	$(call handoff_check,roi_top,eco,$(TOP_ECO_SIGNOFF))
