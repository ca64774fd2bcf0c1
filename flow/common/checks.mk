# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

.PHONY: check-gray check-idle-power check-slvt check-scan check-four-state \
        check-flat-timing check-clock-tree own-checks own-checks-bad

OWN_OPENROAD := timeout 1800 openroad -no_init -no_splash -threads 4 -exit
OWN_STA      := timeout 3600 sta -no_init -no_splash -threads 4 -exit

# Liberty readers repeat one warning per cell, which says nothing here.
OWN_QUIET    := grep -v -E '^(Warning 1212|\[WARNING STA-1212\]|\[INFO )' || true

own-checks: check-gray check-idle-power check-slvt check-scan check-four-state \
            check-flat-timing check-clock-tree

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Bit delays at each corner in a session of their own, then the table
GRAY_DIR := build/own_checks/gray_bus

check-gray:
	@mkdir -p $(GRAY_DIR)
	@failed=0; for corner in ss ff; do \
	  CORNER=$$corner $(OWN_OPENROAD) scripts/gray_bus_report.tcl > $(GRAY_DIR)/report_$$corner.log 2>&1 \
	    || { grep -m1 '^FAIL' $(GRAY_DIR)/report_$$corner.log; failed=1; }; \
	done; \
	tclsh scripts/gray_bus_table.tcl $(GRAY_DIR)/gray_ss.txt $(GRAY_DIR)/gray_ff.txt > build/own_checks/gray_bus.rpt; \
	status=$$?; cat build/own_checks/gray_bus.rpt; exit $$(( failed || status ))

# ----------------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------------

# Each level and each mode and corner runs in a session of its own, and
# the target fails once all have run if any has failed.
check-slvt:
	@failed=0; for level in orust_lane orust_pcs; do \
	  LEVEL=$$level $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 | { $(OWN_QUIET); } || failed=1; \
	done; exit $$failed

check-scan:
	@failed=0; for level in orust_lane orust_pcs; do \
	  scripts/scan_shift_sim.sh $$level || failed=1; \
	done; exit $$failed

check-four-state:
	scripts/four_state_sim.sh

check-idle-power:
	scripts/idle_power.sh

# ----------------------------------------------------------------------------
# Across the hierarchy
# ----------------------------------------------------------------------------

check-flat-timing:
	@mkdir -p build/own_checks
	@failed=0; for run in "ss func" "ss shift" "ff func" "ff shift"; do \
	  set -- $$run; \
	  CORNER=$$1 MODE=$$2 $(OWN_STA) scripts/flat_timing.tcl 2>&1 | { $(OWN_QUIET); } || failed=1; \
	done; exit $$failed

check-clock-tree:
	@failed=0; for corner in ss ff; do \
	  CORNER=$$corner MODE=func $(OWN_STA) scripts/clock_tree_report.tcl 2>&1 | { $(OWN_QUIET); } || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

own-checks-bad:
	tests/own_checks_bad.sh
