# ----------------------------------------------------------------------------
# eco.mk
# Timing ECO command line
# ----------------------------------------------------------------------------

# The signed-off constraints and the final stage's parasitics, unless others
# are named, such as sign-off's own extraction of each corner
# (ECO_SPEF_SLOW=build/signoff/NAME/parasitics/SS.spef, ECO_SPEF_FAST=.../FF.spef)
ECO_SDC       ?= constraints/func.sdc
ECO_SHIFT_SDC ?= constraints/shift.sdc
ECO_SPEF_SLOW ?= $(BUILD)/final/yushan_est.spef
ECO_SPEF_FAST ?= $(ECO_SPEF_SLOW)

ECO_CHECKS := placement power_grid routed route_violations

.PHONY: eco

eco: $(BUILD)/10_eco.odb

STAMP_10_eco = $(BUILD)/9_final.odb flow/eco.tcl flow/settings.tcl tools/run_stage.tcl \
               $(sort $(wildcard constraints/*.sdc $(dir $(ECO_SDC))*.sdc $(dir $(ECO_SHIFT_SDC))*.sdc)) \
               $(sort $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST))

# Setup at SS and hold at FF in both modes, repaired only where they fail
$(BUILD)/10_eco.odb: $(BUILD)/stamps/10_eco.md5
	mkdir -p $(BUILD)/logs
	$(LAYOUT_ENV) SDC_FILES="$(ECO_SDC)" SHIFT_SDC_FILES="$(ECO_SHIFT_SDC)" \
	  ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
	  STAGE_SCRIPT=flow/eco.tcl STAGE_CHECKS="$(ECO_CHECKS)" \
	  $(LAYPNR) --run-record $(BUILD)/logs/10_eco.json -exit tools/run_stage.tcl \
	  > $(BUILD)/logs/10_eco.log 2>&1 || { tail -40 $(BUILD)/logs/10_eco.log; exit 1; }
	sed -n '/^ECO of/,$$p' $(BUILD)/logs/10_eco.log

$(BUILD)/10_eco.def: $(BUILD)/10_eco.odb ;
$(BUILD)/10_eco.v: $(BUILD)/10_eco.odb ;
$(BUILD)/final/yushan_est_eco.def: $(BUILD)/10_eco.odb ;
$(BUILD)/final/yushan_est_eco.v: $(BUILD)/10_eco.odb ;
$(BUILD)/final/yushan_est_eco.spef: $(BUILD)/10_eco.odb ;
