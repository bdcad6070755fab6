# ----------------------------------------------------------------------------
# release_eco.mk
# Release 1.1 ECO on release 1.0's routed database
# ----------------------------------------------------------------------------

ECO_BUILD  := build/yushan_est_eco
ECO_CONFIG := signoff/yushan_est_eco.toml
ECO_SRC    := $(ECO_BUILD)/src
ECO_RTL    := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_TB     := $(ECO_SRC)/tb/yushan_est_tb.sv
ECO_VIEWS  := views/eco

.PHONY: eco_source eco_synth eco_base eco_patch eco_hold eco_spares eco_final eco_gds
.PHONY: eco_views eco_copy_views eco_bench eco_equivalence signoff_eco

# ----------------------------------------------------------------------------
# Patched copy of the RTL and bench
# ----------------------------------------------------------------------------

# rtl/ and tb/ stay as released. The copy takes the patches of eco/, and
# its stamp follows their content.
STAMP_eco_source = $(RTL) tb/yushan_est_tb.sv tb/fakeram7_256x256.sv eco/rtl.patch eco/tb.patch

eco_source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_BUILD)/stamps/eco_source.md5
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	touch $@

$(ECO_RTL) $(ECO_TB): $(ECO_SRC)/applied ;

$(ECO_BUILD)/stamps/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

STAMP_eco_synth = $(ECO_SRC)/applied $(ECO_RTL) tools/synth.tcl tools/gate_test_enable.py \
                  constraints/clocks.sdc constraints/func.sdc

eco_synth: $(ECO_BUILD)/synth/yushan_est.v

$(ECO_BUILD)/synth/yushan_est.v: $(ECO_BUILD)/stamps/eco_synth.md5
	rm -rf $(@D) && mkdir -p $(@D)
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(GATESYN) tools/synth.tcl $(@D) $(THREADS) $(ECO_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	python3 tools/gate_test_enable.py $(@D)/mapped.v $@ ICGx1_ASAP7_75t_R TIELO test_mode
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# ----------------------------------------------------------------------------
# Base: release 1.0's routed database
# ----------------------------------------------------------------------------

# The ECO starts only from the routed DEF of release 1.0's release run. The
# copy in the ECO's folder is the one that every later stage and the frozen
# check read, so build/yushan_est is never written here.
STAMP_eco_base = $(BUILD)/9_final.odb $(BUILD)/9_final.def $(BUILD)/final/yushan_est.def eco/base.md5

eco_base: $(ECO_BUILD)/9_base.odb

$(ECO_BUILD)/9_base.odb: $(ECO_BUILD)/stamps/eco_base.md5
	@if ! (cd $(BUILD) && md5sum --quiet -c $(CURDIR)/eco/base.md5); then \
	  echo "ECO stopped: the rebuilt base $(BUILD)/9_final.def differs from release 1.0's routed DEF (eco/base.md5)"; \
	  exit 1; \
	fi
	mkdir -p $(ECO_BUILD)/base
	cp $(BUILD)/9_final.def $(ECO_BUILD)/9_base.def
	cp $(BUILD)/9_final.v $(ECO_BUILD)/9_base.v
	cp $(BUILD)/final/yushan_est.def $(BUILD)/final/yushan_est.v $(BUILD)/final/yushan_est.spef $(ECO_BUILD)/base/
	cp $(BUILD)/scan_chains.tsv $(ECO_BUILD)/scan_chains.tsv
	cp $(BUILD)/9_final.odb $@
	@echo "ECO base: $(BUILD)/9_final.def equals release 1.0's routed DEF"

$(ECO_BUILD)/9_base.def $(ECO_BUILD)/base/yushan_est.def: $(ECO_BUILD)/9_base.odb ;

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------

ECO_LAYOUT_ENV := BUILD_DIR=$(ECO_BUILD) NETLIST=$(ECO_BUILD)/synth/yushan_est.v \
                  SDC_FILES=constraints/func.sdc THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
                  ECO_BASE_NETLIST=$(BUILD)/synth/yushan_est.v \
                  ECO_PATCHED_NETLIST=$(ECO_BUILD)/synth/yushan_est.v

ECO_STAGE_CHECKS := placement power_grid routed route_violations

# $(1) stage, $(2) script, $(3) inputs
define eco_stage
STAMP_$(1) = $(3) flow/$(2).tcl flow/settings.tcl tools/run_stage.tcl $(wildcard constraints/*.sdc)

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/stamps/$(1).md5
	mkdir -p $(ECO_BUILD)/logs
	$(ECO_LAYOUT_ENV) STAGE_SCRIPT=flow/$(2).tcl STAGE_CHECKS="$(ECO_STAGE_CHECKS)" \
	  $(LAYPNR) --run-record $(ECO_BUILD)/logs/$(1).json -exit tools/run_stage.tcl \
	  > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(ECO_BUILD)/logs/$(1).log; exit 1; }
	@cat $(ECO_BUILD)/reports/$(1).rpt

$(ECO_BUILD)/$(1).def $(ECO_BUILD)/$(1).v: $(ECO_BUILD)/$(1).odb ;
endef

$(eval $(call eco_stage,10_patch,eco_patch,$(ECO_BUILD)/9_base.odb $(BUILD)/synth/yushan_est.v $(ECO_BUILD)/synth/yushan_est.v flow/eco_cones.py))
$(eval $(call eco_stage,11_hold,eco_hold,$(ECO_BUILD)/10_patch.odb))
$(eval $(call eco_stage,12_spares,eco_spares,$(ECO_BUILD)/11_hold.odb))
$(eval $(call eco_stage,13_final,eco_finish,$(ECO_BUILD)/12_spares.odb))

eco_patch:  $(ECO_BUILD)/10_patch.odb
eco_hold:   $(ECO_BUILD)/11_hold.odb
eco_spares: $(ECO_BUILD)/12_spares.odb
eco_final:  $(ECO_BUILD)/13_final.odb
eco_gds:    $(ECO_BUILD)/final/yushan_est.gds

$(ECO_BUILD)/final/yushan_est.def: $(ECO_BUILD)/13_final.odb ;
$(ECO_BUILD)/final/yushan_est.v: $(ECO_BUILD)/13_final.odb ;
$(ECO_BUILD)/final/yushan_est.spef: $(ECO_BUILD)/13_final.odb ;

STAMP_eco_gds = $(ECO_BUILD)/final/yushan_est.def flow/gds.py

$(ECO_BUILD)/final/yushan_est.gds: $(ECO_BUILD)/stamps/eco_gds.md5
	$(ECO_LAYOUT_ENV) python3 flow/gds.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------

ECO_EQCHECK_DIR := $(ECO_BUILD)/eqcheck
STAMP_eco_eqcheck = $(ECO_SRC)/applied $(ECO_RTL) $(ECO_BUILD)/final/yushan_est.v \
                    $(ECO_BUILD)/synth/yushan_est.v tools/eqcheck/yushan_est.yaml tools/eqcheck/drop_outputs.py

eco_equivalence: $(ECO_EQCHECK_DIR)/pass

$(ECO_EQCHECK_DIR)/pass: $(ECO_BUILD)/stamps/eco_eqcheck.md5
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top yushan_est $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.found -o $(@D)/in/ref.v $(ECO_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -30 $(@D)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_outputs.py $(ECO_BUILD)/final/yushan_est.v $(@D)/in/net.v yushan_est scan_out
	cp -r $(ECO_BUILD)/synth/hints $(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/yushan_est.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	grep -h 'Verdict' $$(realpath $(@D))/run.log
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

ECO_VIEWS_DIR   := $(ECO_BUILD)/views
ECO_VIEW_INPUTS := $(ECO_BUILD)/13_final.odb $(ECO_BUILD)/final/yushan_est.spef flow/views.tcl \
                   flow/settings.tcl constraints/clocks.sdc constraints/func.sdc
ECO_VIEW_FILES  := $(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_NAMES))
ECO_VIEW_LIBS   := $(filter %.lib,$(ECO_VIEW_FILES))

STAMP_eco_views_abstract := $(ECO_VIEW_INPUTS)
$(foreach corner,$(VIEW_CORNERS),$(eval STAMP_eco_views_$(corner) := $(ECO_VIEW_INPUTS)))

eco_views: $(ECO_VIEW_FILES) $(ECO_BUILD)/final/yushan_est.gds $(ECO_BUILD)/final/yushan_est.v
	ls -l $(ECO_VIEW_FILES) $(addprefix $(ECO_BUILD)/final/yushan_est.,gds v spef)

$(ECO_VIEWS_DIR)/yushan_est.lef: $(ECO_BUILD)/stamps/eco_views_abstract.md5
	mkdir -p $(@D) $(ECO_BUILD)/logs
	$(ECO_LAYOUT_ENV) VIEW_DB=$(ECO_BUILD)/13_final.odb VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(LAYPNR) -exit flow/views.tcl > $(ECO_BUILD)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/views_abstract.log; exit 1; }

$(ECO_VIEWS_DIR)/yushan_est.sdc: $(ECO_VIEWS_DIR)/yushan_est.lef ;

$(ECO_VIEW_LIBS): $(ECO_VIEWS_DIR)/yushan_est_%.lib: $(ECO_BUILD)/stamps/eco_views_%.md5
	mkdir -p $(@D) $(ECO_BUILD)/logs
	$(ECO_LAYOUT_ENV) VIEW_DB=$(ECO_BUILD)/13_final.odb VIEW_KIND=timing VIEW_CORNER=$* \
	  $(LAYPNR) -exit flow/views.tcl > $(ECO_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/views_$*.log; exit 1; }

# views/eco is renewed only here, and sign-off's rebuilt check holds it equal
# to the views just built
eco_copy_views: $(ECO_VIEW_FILES)
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_VIEW_FILES) $(ECO_VIEWS)/
	md5sum $(addprefix $(ECO_VIEWS)/,$(VIEW_NAMES))

# ----------------------------------------------------------------------------
# Own checks on the ECO database
# ----------------------------------------------------------------------------

.PHONY: eco_check eco_stage_slack eco_slvt_share eco_scan_shift eco_clock eco_four_state
.PHONY: eco_read_views eco_image

ECO_LOGS := $(ECO_BUILD)/logs
ECO_DB   := $(ECO_BUILD)/13_final.odb

# The checks read what make eco_final built and remake nothing, so that a
# planted fault stands and a missing file fails
eco_need = @for file in $(1); do test -e $$file || { echo "$$file is missing: run make eco_final"; exit 1; }; done

# Read on the database before fill, as release 1.1 was first signed off
eco_check:
	$(call eco_need,$(ECO_BUILD)/12_spares.odb $(ECO_BUILD)/scan_chains.tsv)
	mkdir -p $(ECO_LOGS)
	$(ECO_LAYOUT_ENV) CHECK_DB=$(ECO_BUILD)/12_spares.odb $(LAYPNR) -exit flow/check_targets.tcl \
	  > $(ECO_LOGS)/check_targets.log 2>&1 || { tail -40 $(ECO_LOGS)/check_targets.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(ECO_LOGS)/check_targets.log

eco_stage_slack:
	$(call eco_need,$(ECO_DB) $(ECO_BUILD)/final/yushan_est.spef)
	mkdir -p $(ECO_LOGS)
	$(ECO_LAYOUT_ENV) STAGE_DB=$(ECO_DB) STAGE_SPEF=$(ECO_BUILD)/final/yushan_est.spef \
	  $(LAYPNR) -exit flow/stage_slack.tcl > $(ECO_LOGS)/stage_slack.log 2>&1 \
	  || { sed -n '/^Per-stage/,$$p' $(ECO_LOGS)/stage_slack.log; tail -5 $(ECO_LOGS)/stage_slack.log; exit 1; }
	sed -n '/^Per-stage/,$$p' $(ECO_LOGS)/stage_slack.log

eco_slvt_share:
	$(call eco_need,$(ECO_DB))
	mkdir -p $(ECO_LOGS)
	$(ECO_LAYOUT_ENV) SLVT_DB=$(ECO_DB) $(LAYPNR) -exit flow/slvt_share.tcl \
	  > $(ECO_LOGS)/slvt_share.log 2>&1 || { tail -12 $(ECO_LOGS)/slvt_share.log; exit 1; }
	sed -n '/^Cells by flavour/,$$p' $(ECO_LOGS)/slvt_share.log

eco_clock:
	$(call eco_need,$(ECO_DB))
	mkdir -p $(ECO_LOGS)
	$(ECO_LAYOUT_ENV) CLOCK_DB=$(ECO_DB) $(LAYPNR) -exit flow/clock_report.tcl \
	  > $(ECO_LOGS)/clock_report.log 2>&1 || { tail -20 $(ECO_LOGS)/clock_report.log; exit 1; }
	grep -E 'PASS|FAIL|ps' $(ECO_LOGS)/clock_report.log | tail -12

# The chains are release 1.0's, which the ECO keeps
ECO_SCAN_DIR := $(ECO_BUILD)/scan_shift

eco_scan_shift:
	$(call eco_need,$(ECO_BUILD)/final/yushan_est.v $(ECO_BUILD)/scan_chains.tsv)
	rm -rf $(ECO_SCAN_DIR) && mkdir -p $(ECO_SCAN_DIR)
	python3 tests/scan_shift/prepare.py --netlist $(ECO_BUILD)/final/yushan_est.v \
	  --chains $(ECO_BUILD)/scan_chains.tsv --models $(SCAN_MODELS) --out $(ECO_SCAN_DIR)
	$(POPPY) sim $$(sed 's/^/-v /' $(ECO_SCAN_DIR)/models.txt) -v tb/fakeram7_256x256.sv \
	  $(ECO_BUILD)/final/yushan_est.v tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify \
	  --seed 1 -f $(ECO_SCAN_DIR)/chains.f +period_ns=5 > $(ECO_SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(ECO_SCAN_DIR)/sim.log | tail -20; exit 1; }
	grep -E '^(chain|SCAN)' $(ECO_SCAN_DIR)/sim.log
	test "$$(tail -n 1 $(ECO_SCAN_DIR)/sim.log)" = "SCAN PASS"

$(ECO_BUILD)/scan_chains.tsv: $(ECO_BUILD)/9_base.odb ;

# The patched RTL and bench in four states
eco_four_state: $(ECO_SRC)/applied
	DESIGN_JSON=eco/design.json FOUR_STATE_DIR=$(ECO_BUILD)/four_state tools/four_state.sh 1

# The committed views of release 1.1 read back as the parent reads them
eco_read_views:
	$(call eco_need,$(ECO_BUILD)/final/yushan_est.v)
	mkdir -p $(ECO_LOGS)
	$(ECO_LAYOUT_ENV) VIEWS_DIR=$(ECO_VIEWS) VIEW_NETLIST=$(ECO_BUILD)/final/yushan_est.v \
	  $(LAYPNR) --no-guess --allow STA-1140 --allow STA-9716 -exit flow/read_views.tcl \
	  > $(ECO_LOGS)/read_views.log 2>&1 \
	  || { grep -E '^(FAIL |\[ERROR|Error)' $(ECO_LOGS)/read_views.log | head -20; \
	       grep '^VIEWS ' $(ECO_LOGS)/read_views.log || echo "VIEWS FAIL: the session stopped"; exit 1; }
	grep -E '^(pass|FAIL) |^VIEWS ' $(ECO_LOGS)/read_views.log

# The ECO's layout picture, under build/ until make pictures copies it
eco_image:
	$(call eco_need,$(ECO_BUILD)/final/yushan_est.def)
	mkdir -p $(ECO_BUILD)/reports
	BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(CURDIR)/$(ECO_BUILD)/reports/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl > $(ECO_LOGS)/image.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Bench and sign-off
# ----------------------------------------------------------------------------

eco_bench: $(ECO_SRC)/applied
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only $(BENCH_ONLY) --out build/signoff/eco_bench

ECO_OWN_CHECKS := eco_check eco_stage_slack eco_slvt_share eco_scan_shift eco_clock eco_four_state \
                  eco_read_views eco_image eco_equivalence

signoff_eco: eco_final eco_gds eco_views
	$(call run_begin,$(ECO_CONFIG))
	$(SLOT) $(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); $(call run_result,signoff)
	$(MAKE) -k $(ECO_OWN_CHECKS); $(call run_result,own)
	$(run_verdict)
