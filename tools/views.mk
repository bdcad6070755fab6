# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

VIEWS_DIR    := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_INPUTS  := $(BUILD)/9_final.odb $(BUILD)/final/yushan_est.spef flow/views.tcl \
                flow/settings.tcl constraints/clocks.sdc constraints/func.sdc

VIEW_NAMES := yushan_est.lef yushan_est.sdc $(foreach corner,$(VIEW_CORNERS),yushan_est_$(corner).lib)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))
VIEW_LIBS  := $(filter %.lib,$(VIEW_FILES))

STAMP_views_abstract := $(VIEW_INPUTS)
$(foreach corner,$(VIEW_CORNERS),$(eval STAMP_views_$(corner) := $(VIEW_INPUTS)))

.PHONY: views copy_views read_views

# The GDS, netlist and SPEF stay in final/, beside the database
views: $(VIEW_FILES) $(BUILD)/final/yushan_est.gds $(BUILD)/final/yushan_est.v
	ls -l $(VIEW_FILES) $(addprefix $(BUILD)/final/yushan_est.,gds v spef)

$(BUILD)/final/yushan_est.spef: $(BUILD)/9_final.odb ;

# ----------------------------------------------------------------------------
# Abstract and integration constraints
# ----------------------------------------------------------------------------

# Timed at the slow corner, whose mean clock arrival the port delays follow
$(VIEWS_DIR)/yushan_est.lef: $(BUILD)/stamps/views_abstract.md5
	mkdir -p $(@D) $(BUILD)/logs
	$(LAYOUT_ENV) VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(LAYPNR) -exit flow/views.tcl > $(BUILD)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_abstract.log; exit 1; }

$(VIEWS_DIR)/yushan_est.sdc: $(VIEWS_DIR)/yushan_est.lef ;

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# One session a corner, because with two corners loaded the fast view took
# the slow corner's minimum period. The rule names its files, since make
# deletes a stamp that only a pattern rule reaches.
$(VIEW_LIBS): $(VIEWS_DIR)/yushan_est_%.lib: $(BUILD)/stamps/views_%.md5
	mkdir -p $(@D) $(BUILD)/logs
	$(LAYOUT_ENV) VIEW_KIND=timing VIEW_CORNER=$* \
	  $(LAYPNR) -exit flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# views/ is renewed only here, from the views just built, and sign-off's
# rebuilt check holds it equal to them
copy_views: $(VIEW_FILES)
	mkdir -p views
	cp $(VIEW_FILES) views/
	md5sum $(addprefix views/,$(VIEW_NAMES))

# The committed views read back as the parent reads them, against the routed
# netlist. The session stops at anything that it drops or guesses, except the
# SRAM's one view read at every corner and the Liberty pins without a timing
# group, which the script judges itself.
READ_VIEWS_DIR     ?= views
READ_VIEWS_NETLIST ?= $(BUILD)/final/yushan_est.v

read_views: $(READ_VIEWS_NETLIST)
	mkdir -p $(BUILD)/logs
	$(LAYOUT_ENV) VIEWS_DIR=$(READ_VIEWS_DIR) VIEW_NETLIST=$(READ_VIEWS_NETLIST) \
	  $(LAYPNR) --no-guess --allow STA-1140 --allow STA-9716 -exit flow/read_views.tcl \
	  > $(BUILD)/logs/read_views.log 2>&1 \
	  || { grep -E '^(FAIL |\[ERROR|Error)' $(BUILD)/logs/read_views.log | head -20; \
	       grep '^VIEWS ' $(BUILD)/logs/read_views.log || echo "VIEWS FAIL: the session stopped"; exit 1; }
	grep -E '^(pass|FAIL) |^VIEWS ' $(BUILD)/logs/read_views.log
