# ----------------------------------------------------------------------------
# tools.mk
# Synthesis, layout and equivalence command lines
# ----------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Slow corner: LVT first, SLVT where timing needs it, the RVT sequential file
# for the wrappers' clock gate, and the SRAM last because the first file sets
# the units
SLOW_LIBS := $(foreach flavour,LVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
             $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $(LIB_DIR)/fakeram7_256x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth/yushan_est.v: $(BUILD)/stamps/synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(GATESYN) tools/synth.tcl $(@D) $(THREADS) $(RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	python3 tools/gate_test_enable.py $(@D)/mapped.v $@ ICGx1_ASAP7_75t_R TIELO test_mode
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses links on its path and inputs in its own folder, so it runs
# in the real folder with its inputs one level down
EQCHECK_DIR := $(BUILD)/eqcheck
EQUIV_DONE  := $(EQCHECK_DIR)/pass
STAMP_eqcheck = $(RTL) $(EQUIV_NETLIST) $(BUILD)/synth/yushan_est.v tools/eqcheck/yushan_est.yaml tools/eqcheck/drop_outputs.py

$(EQCHECK_DIR)/pass: $(BUILD)/stamps/eqcheck.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top yushan_est $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $(EQUIV_NETLIST) $(@D)/in/net.v yushan_est scan_out
	cp -r $(BUILD)/synth/hints $(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/yushan_est.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	grep -h 'Verdict' $$(realpath $(@D))/run.log
	touch $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own, with a
# DEF beside it (flow/settings.tcl). The run record of each stage holds the
# checks of tools/run_stage.tcl.
LAYOUT_ENV := BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth/yushan_est.v \
              SDC_FILES=constraints/func.sdc THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# $(1) stage, $(2) script, $(3) input, $(4) checks, $(5) further options.
# Endpoints are judged only once the chains are stitched, since scan inputs
# stay open until then, and only before the tree: with the port delays on a
# reference pin, the layout tool counts the unread AXI prot inputs as untimed,
# where sign-off's timer does not. The stages that CI runs also stop at
# whatever is dropped or guessed, such as a constraint that matches nothing.
define layout_stage
STAMP_$(1) = $(3) flow/$(2).tcl flow/settings.tcl tools/run_stage.tcl $(wildcard constraints/*.sdc)

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1).md5
	mkdir -p $(BUILD)/logs
	$(LAYOUT_ENV) STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(4)" \
	  $(LAYPNR) --run-record $(BUILD)/logs/$(1).json $(5) -exit tools/run_stage.tcl \
	  > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }

$(BUILD)/$(1).def: $(BUILD)/$(1).odb ;
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(BUILD)/synth/yushan_est.v,clocked timed,--no-guess))
$(eval $(call layout_stage,2_power_grid,power_grid,$(BUILD)/1_floorplan.odb,power_grid,--no-guess))
$(eval $(call layout_stage,3_scan_swap,scan_swap,$(BUILD)/2_power_grid.odb,power_grid,--no-guess))
$(eval $(call layout_stage,4_global_place,global_place,$(BUILD)/3_scan_swap.odb,clocked,--no-guess))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(BUILD)/4_global_place.odb,,--no-guess))
$(eval $(call layout_stage,6_place,place,$(BUILD)/5_scan_stitch.odb,placement power_grid clocked timed,--no-guess))

$(eval $(call layout_stage,7_cts,cts,$(BUILD)/6_place.odb,placement power_grid clocked))
$(eval $(call layout_stage,8_route,route,$(BUILD)/7_cts.odb,routed route_violations))
$(eval $(call layout_stage,9_final,finish,$(BUILD)/8_route.odb,placement power_grid routed))

$(BUILD)/6_place.v: $(BUILD)/6_place.odb ;
$(BUILD)/final/yushan_est.def: $(BUILD)/9_final.odb ;
$(BUILD)/final/yushan_est.v: $(BUILD)/9_final.odb ;

# The cells' layouts merged under the final DEF
STAMP_gds = $(BUILD)/final/yushan_est.def flow/gds.py

$(BUILD)/final/yushan_est.gds: $(BUILD)/stamps/gds.md5
	$(LAYOUT_ENV) python3 flow/gds.py > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -40 $(BUILD)/logs/gds.log; exit 1; }

# Floorplan and scan targets of the placed design
check: $(BUILD)/6_place.odb
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/check_targets.tcl > $(BUILD)/logs/check_targets.log 2>&1 \
	  || { tail -40 $(BUILD)/logs/check_targets.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(BUILD)/logs/check_targets.log
