.. ============================================================================
.. README.rst : run table and run records
.. ============================================================================

==========================
Orust-PCS Runs
==========================

runs.csv holds one row for every flow run of either level, with the stage it
reached, the worst setup slack of core_clk and of rx_clk, the total negative
slack, the worst hold slack, the global-routing overflow, the DRC count, the
standard-cell area and the cell count. Slacks are in ps at the slow corner,
hold at the fast corner, and a stage that was not reached leaves its columns
empty. A run that decided something, failed ones included, also has a short
record named after it (RUN.rst) with the tool's own lines, the diagnosis, the
fix that followed and the figures before and after. signoff.csv in this
folder is written by ``signoff run --record`` and is not edited by hand.
