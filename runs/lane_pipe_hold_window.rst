.. ============================================================================
.. lane_pipe_hold_window.rst : PIPE input hold at the pin against the budget
.. ============================================================================

=====================================
Lane PIPE Hold at the Pin
=====================================

Runs
====

The PHY changes pipe_rx_data and pipe_rx_valid between 0 and 450 ps after
its rx_clk edge at the pin (specification section 10), so each of the 65
PIPE paths must be longer than its register's clock insertion plus the hold
time and 8 ps at FF. The same paths must still fit the mean-referenced
480 ps budget at SS. Five runs of the pipe_hold stage on the built tree
decided how.

Tool lines
==========

After the tree, before any PIPE repair (make lane-pipe-pin)::

   stage 4_2_cts, corner ff, clocks propagated
   worst hold slack   -117.7 ps

repair_timing -hold on the pin-referenced constraints, first run::

   final |  0 |  686 | 0 | +2.4% | -54.524 | -182.934 | u_write.g_read_sync[0].u_sync.stage1$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The mean-referenced setup of the same paths afterwards, at SS::

   257.4  257.4   clock network delay (propagated)
   480.0  737.4 v input external delay
    ...   fourteen BUFx2_ASAP7_75t_R
   1225.6   data arrival time
    -61.5   slack (VIOLATED)

Diagnosis
=========

The pin-referenced constraints leave the crossings without exceptions, so
the first repair also padded the synchronizer inputs. Its -setup_margin was
not kept either. The deeper cause is the cells' spread between corners. A
chain of small LVT and RVT buffers is about 2.6 times slower at SS than at
FF, so the 175 ps or so that hold needs at FF costs about 480 ps at SS, more
than the budget's 427 ps once the clock's 5% OCV is taken off. SLVT cells of
the kit spread less (about 2.4 times in such a chain).

Fix
===

pipe_hold.tcl inserts the kit's delay cells (HB1 to HB4) by hand, one per
path and round, sized to what the path still lacks at FF and limited by the
setup room that the path keeps at SS above a 25 ps floor. The room is read
from the pin-referenced slack less the 30 ps between the two budgets and the
late mean insertion. Every buffer on the PIPE paths, port buffers included,
is moved to SLVT, and so are the delay cells. The tree stage also bypasses
two balancing buffers on the free rx_clk branch (see the clock tree record),
which clocks the input registers about 30 ps before the mean, inside the
50 ps port window. The PIPE cells are held dont_touch through the final
mean-referenced repair.

Results
=======

Slacks are in ps, pin-referenced hold at FF and mean-referenced setup at
SS, at placement parasitics unless marked routed.

=================================  =======  ========  ===========
run                                cells    pin hold  mean setup
=================================  =======  ========  ===========
tree only                          0        -117.7    n/a
repair_timing -hold, pin frame     686      -54.5     -61.5
LVT delay cells, no setup room     313      10.0      -56.4
LVT delay cells, 15 ps floor       202      -12.9     -1.5
same, free branch bypassed         260      2.2       -3.4
same, routed and extracted         260      1.8       -4.0
SLVT path, 25 ps floor             332      5.0       21.9
same, routed and extracted         332      4.8       17.8
=================================  =======  ========  ===========

In the routed lane the PIPE input registers are clocked 31 ps before the
rx_clk mean at SS, against sign-off's port window of 50 ps.
