# ----------------------------------------------------------------------------
# Makefile
# Build, layout and sign-off of yushan_est
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF      ?= signoff

BUILD  := build/yushan_est
CONFIG := signoff/yushan_est.toml
EQUIV_NETLIST   := $(BUILD)/6_place.v
EARLY_DEF       := $(BUILD)/6_place.def

RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

empty :=
space := $(empty) $(empty)
comma := ,

export PLATFORM_DIR

.PHONY: all synth floorplan power_grid scan_swap global_place scan_stitch place
.PHONY: cts route final gds
.PHONY: equivalence early bench check ci ci_releases ci_grade signoff signoff_base release release_base release_1_1
.PHONY: release_1_2 release_1125 signoff_releases
.PHONY: formal record record_1125
.PHONY: pictures clean FORCE
all: synth

include tools/tools.mk
include tools/checks.mk
include tools/views.mk
include tools/eco.mk
include tools/release_eco.mk
include tools/release_1_2.mk
include tools/grade_1125.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs change, so a stage is
# redone for a change of content and never for a date alone
STAMP_synth   = $(RTL) tools/synth.tcl tools/gate_test_enable.py constraints/clocks.sdc constraints/func.sdc

$(BUILD)/stamps/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth:        $(BUILD)/synth/yushan_est.v
floorplan:    $(BUILD)/1_floorplan.odb
power_grid:   $(BUILD)/2_power_grid.odb
scan_swap:    $(BUILD)/3_scan_swap.odb
global_place: $(BUILD)/4_global_place.odb
scan_stitch:  $(BUILD)/5_scan_stitch.odb
place:        $(BUILD)/6_place.odb
cts:          $(BUILD)/7_cts.odb
route:        $(BUILD)/8_route.odb
final:        $(BUILD)/9_final.odb
gds:          $(BUILD)/final/yushan_est.gds

equivalence: $(EQUIV_DONE)

early: $(EARLY_DEF)
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --early $(EARLY_DEF) --out build/signoff/early

bench:
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Releases 1.1 and 1.2 in CI: each patched copy's bench, mutants and
# coverage, the bases rebuilt to their routed databases with their sums, the
# ECO stages and the metal-only stage, the equivalence of each netlist with
# its patched RTL, the floorplan and scan targets, and release 1.2's supply
# and rerouted-net comparisons
# The grade needs none of the releases' databases, so its chain runs beside
# theirs, each in a make of its own
ci:
	$(MAKE) -j2 ci_releases ci_grade

ci_releases:
	$(MAKE) -j1 bench place equivalence early check formal eco_bench eco_final eco_equivalence eco_check \
	  r12_bench r12_metal r12_equivalence r12_check r12_supply r12_rerouted

# The grade's bench, synthesis, placement, equivalence of the placed
# netlist, early sign-off, floorplan and scan targets, and its LEF against
# release 1.2's
ci_grade:
	$(MAKE) -j1 grade_bench grade_place grade_equivalence grade_early grade_check grade_views grade_lef

# The project's own checks run whatever the verdict, and any failure fails
OWN_CHECKS := check stage_slack slvt_share scan_shift clock four_state image read_views

# Release 1.0, release 1.1 (the ECO on 1.0's routed database) and release
# 1.2 (the metal-only change on 1.1's) in turn, and the 1.125 GHz grade, which
# needs none of their databases, beside them. Two whole sign-offs took about
# 30 GB together.
signoff:
	$(MAKE) -j2 signoff_releases signoff_1125

signoff_releases:
	$(MAKE) -j1 signoff_base signoff_eco signoff_r12

signoff_base: final gds views
	rm -f $(BUILD)/signoff.failed
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed
	$(MAKE) -k $(OWN_CHECKS) worst_paths congestion_image || touch $(BUILD)/signoff.failed
	test ! -e $(BUILD)/signoff.failed

# Every result rebuilt from the committed files, signed off at the release bars
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Release 1.0 alone
release_base:
	$(MAKE) signoff_base SIGNOFF_FLAGS=--release

# Release 1.1 alone, with release 1.0's database rebuilt as its base
release_1_1:
	$(MAKE) signoff_eco SIGNOFF_FLAGS=--release

# Release 1.2 alone, with both earlier databases rebuilt as its bases
release_1_2:
	$(MAKE) signoff_r12 SIGNOFF_FLAGS=--release

# The 1.125 GHz grade alone
release_1125:
	$(MAKE) signoff_1125 SIGNOFF_FLAGS=--release

# The README's layout pictures of release 1.2 and the grade, renewed only here from the last
# build. The congestion picture stays run 6's, whose routed DEF release 1.0
# still has, and make congestion_image IMAGE_LABEL=... renews it under build/.
pictures:
	cp $(R12_BUILD)/reports/layout.png doc/images/layout.png
	cp $(G_BUILD)/reports/layout.png doc/images/layout_1125.png

# The update unit's first-pass register read inverted changes no output
formal:
	mkdir -p build/formal
	cd tb/formal && sby -f update_first.sby -d $(CURDIR)/build/formal/update_first
	grep -q PASS build/formal/update_first/status

# Renews runs/signoff.csv from whole runs of the three releases, outside CI
record: final gds views eco_final eco_gds eco_views r12_metal r12_gds r12_views grade_final grade_gds grade_views
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --record
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --record
	$(SIGNOFF) run $(R12_CONFIG) -j $(THREADS) --record
	$(SIGNOFF) run $(G_CONFIG) -j $(THREADS) --record

# The grade's figures alone
record_1125: grade_final grade_gds grade_views
	$(SIGNOFF) run $(G_CONFIG) -j $(THREADS) --record

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(R12_BUILD) $(G_BUILD) build/signoff/bench build/signoff/early build/signoff/eco_bench \
	  build/signoff/r12_bench build/signoff/grade_bench build/signoff/grade_early
