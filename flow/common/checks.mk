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

check-gray:
	$(OWN_OPENROAD) scripts/gray_bus_report.tcl 2>&1 | { $(OWN_QUIET); }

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
