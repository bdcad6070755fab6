# ----------------------------------------------------------------------------
# checks.mk
# Stage slack, SLVT share and scan shift command lines
# ----------------------------------------------------------------------------

POPPY ?= poppy

CHECK_LOGS    := $(BUILD)/logs
SCAN_NETLIST  ?= $(BUILD)/final/yushan_est.v
SCAN_CHAINS   ?= $(BUILD)/scan_chains.tsv
SCAN_DIR      := $(BUILD)/scan_shift
SCAN_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: stage_slack slvt_share scan_shift

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

# Worst setup at SS and hold at FF of each pipeline stage, with the final
# stage's SPEF
stage_slack: $(BUILD)/9_final.odb
	mkdir -p $(CHECK_LOGS)
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/stage_slack.tcl > $(CHECK_LOGS)/stage_slack.log 2>&1 \
	  || { sed -n '/^Per-stage/,$$p' $(CHECK_LOGS)/stage_slack.log; tail -5 $(CHECK_LOGS)/stage_slack.log; exit 1; }
	sed -n '/^Per-stage/,$$p' $(CHECK_LOGS)/stage_slack.log

slvt_share: $(BUILD)/9_final.odb
	mkdir -p $(CHECK_LOGS)
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/slvt_share.tcl > $(CHECK_LOGS)/slvt_share.log 2>&1 \
	  || { tail -12 $(CHECK_LOGS)/slvt_share.log; exit 1; }
	sed -n '/^Cells by flavour/,$$p' $(CHECK_LOGS)/slvt_share.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Four-state simulation of the netlist from an unknown start, at the shift
# period, with the kit's RVT models standing in for every flavour
scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 tests/scan_shift/prepare.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --models $(SCAN_MODELS) --out $(SCAN_DIR)
	$(POPPY) sim $$(sed 's/^/-v /' $(SCAN_DIR)/models.txt) -v tb/fakeram7_256x256.sv $(SCAN_NETLIST) \
	  tests/scan_shift/scan_shift_tb.sv --top scan_shift_tb -nospecify --seed 1 \
	  -f $(SCAN_DIR)/chains.f +period_ns=5 > $(SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v warning: $(SCAN_DIR)/sim.log | tail -20; exit 1; }
	grep -E '^(chain|SCAN)' $(SCAN_DIR)/sim.log
	test "$$(tail -n 1 $(SCAN_DIR)/sim.log)" = "SCAN PASS"

$(BUILD)/scan_chains.tsv: $(BUILD)/5_scan_stitch.odb ;

# ----------------------------------------------------------------------------
# Clock tree, four-state run and bump feed points
# ----------------------------------------------------------------------------

.PHONY: clock four_state sources

# Insertion delay and skew per domain, and the offset of the two means
clock: $(BUILD)/9_final.odb
	mkdir -p $(CHECK_LOGS)
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/clock_report.tcl > $(CHECK_LOGS)/clock_report.log 2>&1 \
	  || { tail -20 $(CHECK_LOGS)/clock_report.log; exit 1; }
	grep -E 'PASS|FAIL|ps' $(CHECK_LOGS)/clock_report.log | tail -12

# No control output unknown after reset, in the simulator's four states
four_state:
	tools/four_state.sh 1

# The IR-drop feed of the sign-off configuration, from the final database's
# M9 straps
sources: $(BUILD)/9_final.odb
	mkdir -p $(CHECK_LOGS)
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/power_sources.tcl > $(CHECK_LOGS)/power_sources.log 2>&1 \
	  || { tail -20 $(CHECK_LOGS)/power_sources.log; exit 1; }
	grep -E 'bumps|wrote' $(CHECK_LOGS)/power_sources.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: image

# The layout picture, from the final DEF, under build/ until make pictures
# copies it
image: $(BUILD)/final/yushan_est.def
	mkdir -p $(BUILD)/reports
	BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(CURDIR)/$(BUILD)/reports/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl > $(CHECK_LOGS)/image.log 2>&1 \
	  || { tail -20 $(CHECK_LOGS)/image.log; exit 1; }

# ----------------------------------------------------------------------------
# Worst paths and congestion
# ----------------------------------------------------------------------------

.PHONY: worst_paths congestion_image

SIGNOFF_DIR ?= build/signoff/yushan_est
PATHS_FILE  ?= $(BUILD)/reports/worst_paths.rst
MACRO_LEF   := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
# The run that the picture shows, written into it (IMAGE_LABEL="Run 6")
IMAGE_LABEL ?=

# Gcell tracks that blockages and adjustments take before any wire
$(BUILD)/reports/8_congestion_base.tsv: $(BUILD)/7_cts.odb flow/congestion_base.tcl flow/route.tcl
	mkdir -p $(CHECK_LOGS)
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/congestion_base.tcl > $(CHECK_LOGS)/congestion_base.log 2>&1 \
	  || { tail -20 $(CHECK_LOGS)/congestion_base.log; exit 1; }

# Five worst setup paths at SS and hold paths at FF of each mode, from a whole
# sign-off run's folder, and the worst gcell edges of the last global route
worst_paths: $(BUILD)/8_route.odb $(BUILD)/reports/8_congestion_base.tsv
	python3 flow/worst_paths.py $(SIGNOFF_DIR) --build $(BUILD) --macro-lef $(MACRO_LEF) \
	  --output $(PATHS_FILE)
	@echo "wrote $(PATHS_FILE)"

# The congestion picture, under build/ until make pictures copies it
congestion_image: $(BUILD)/8_route.odb $(BUILD)/reports/8_congestion_base.tsv
	mkdir -p $(CHECK_LOGS)
	BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_FILE=$(CURDIR)/$(BUILD)/reports/congestion.png \
	  IMAGE_LABEL="$(IMAGE_LABEL)" QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/congestion_image.tcl \
	  > $(CHECK_LOGS)/congestion_image.log 2>&1 \
	  || { tail -20 $(CHECK_LOGS)/congestion_image.log; exit 1; }
