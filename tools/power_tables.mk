# ----------------------------------------------------------------------------
# power_tables.mk
# Power tables of releases 1.3 and 1.4
# ----------------------------------------------------------------------------

# Each release on the workload, the idle-heavy case and the four-user case,
# one folder a case under its build folder's power/ (tools/power.mk)
R14_BUILD ?= build/yushan_est_1_4

TABLES_R13      := build/yushan_est_1_3
TABLES_CASES    := workload gaps users4
TABLES_MODEL    := tb/fakeram7_256x256_timed.sv
TABLES_THREADS  ?= 2
TABLES_JOBS     ?= 3
TABLES_REPORT   := $(R14_BUILD)/reports/power_tables.rst

.PHONY: r13_tables r14_tables r14_power_tables r14_power_tables_fault
.PHONY: $(addprefix r13_tables_,$(TABLES_CASES)) $(addprefix r14_tables_,$(TABLES_CASES))

tables_need = @for file in $(1); do test -e $$file || { echo "$$file is missing: run make $(2)"; exit 1; }; done

# ----------------------------------------------------------------------------
# One case of one release
# ----------------------------------------------------------------------------

$(addprefix r13_tables_,$(TABLES_CASES)): r13_tables_%:
	$(MAKE) power_units PU_BUILD=$(TABLES_R13) PU_TEST=$* PU_OUT=$(TABLES_R13)/power/$* \
	  PU_SRAM_MODEL=$(TABLES_MODEL) PU_THREADS=$(TABLES_THREADS)

$(addprefix r14_tables_,$(TABLES_CASES)): r14_tables_%:
	$(MAKE) power_units PU_BUILD=$(R14_BUILD) PU_TEST=$* PU_OUT=$(R14_BUILD)/power/$* \
	  PU_SRAM_MODEL=$(TABLES_MODEL) PU_THREADS=$(TABLES_THREADS)

# ----------------------------------------------------------------------------
# Three cases side by side
# ----------------------------------------------------------------------------

# A case whose stamps still match its inputs is not run again
r13_tables:
	$(MAKE) -j$(TABLES_JOBS) $(addprefix r13_tables_,$(TABLES_CASES))

r14_tables:
	$(MAKE) -j$(TABLES_JOBS) $(addprefix r14_tables_,$(TABLES_CASES))

# ----------------------------------------------------------------------------
# Release 1.3 against release 1.4
# ----------------------------------------------------------------------------

r14_power_tables:
	$(call tables_need,$(TABLES_R13)/9_final.odb,r13_final)
	$(call tables_need,$(R14_BUILD)/9_final.odb,r14_final)
	$(MAKE) r13_tables
	$(MAKE) r14_tables
	mkdir -p $(dir $(TABLES_REPORT))
	python3 flow/power_tables.py --release-1-3 $(TABLES_R13)/power --release-1-4 $(R14_BUILD)/power \
	  --cases $(TABLES_CASES) --output $(TABLES_REPORT)
	@echo "wrote $(TABLES_REPORT)"

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

# The script passes on the kept workload tables, then fails once release
# 1.4's unit table is replaced by a copy cut off in mid-line
TABLES_FAULT     := tests/faults/power_tables
TABLES_FAULT_DIR := $(R14_BUILD)/faults/power_tables

r14_power_tables_fault:
	rm -rf $(TABLES_FAULT_DIR) && mkdir -p $(TABLES_FAULT_DIR)
	cp -r $(TABLES_FAULT)/1_3 $(TABLES_FAULT)/1_4 $(TABLES_FAULT_DIR)/
	python3 flow/power_tables.py --release-1-3 $(TABLES_FAULT_DIR)/1_3 --release-1-4 $(TABLES_FAULT_DIR)/1_4 \
	  --cases workload --output $(TABLES_FAULT_DIR)/intact.rst > $(TABLES_FAULT_DIR)/intact.log 2>&1 \
	  || { cat $(TABLES_FAULT_DIR)/intact.log; echo "the intact tables fail"; exit 1; }
	cp $(TABLES_FAULT)/units_truncated.tsv $(TABLES_FAULT_DIR)/1_4/workload/workload/tables/units.tsv
	! python3 flow/power_tables.py --release-1-3 $(TABLES_FAULT_DIR)/1_3 --release-1-4 $(TABLES_FAULT_DIR)/1_4 \
	  --cases workload --output $(TABLES_FAULT_DIR)/truncated.rst > $(TABLES_FAULT_DIR)/truncated.log 2>&1
	cat $(TABLES_FAULT_DIR)/truncated.log
	grep -q '^POWER TABLES FAIL' $(TABLES_FAULT_DIR)/truncated.log
	test ! -e $(TABLES_FAULT_DIR)/truncated.rst
