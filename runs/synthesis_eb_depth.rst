.. ============================================================================
.. synthesis_eb_depth.rst : first synthesis and the elastic buffer depth
.. ============================================================================

=====================================
First Synthesis and EB_DEPTH
=====================================

Runs
====

Both levels were synthesized with the project's Yosys script at the SS
corner, the partition with EB_DEPTH 24 and then 28, the top with the
partitions as black boxes. The cell counts are those of the synthesis report.

Tool lines
==========

The partition at EB_DEPTH 28, from ``build/orust_lane/reports/synth_vt.rpt``::

   LVT       4643   35.6%
   RVT       8383   64.4%
   SLVT         0    0.0%
   total    13026

The top, from ``build/orust_pcs/reports/synth_vt.rpt``::

   LVT      10730   28.3%
   RVT      27226   71.7%
   SLVT         0    0.0%
   total    37956

Diagnosis
=========

The plan estimated 19,000 cells a partition and 16,000 for the top. The
partition came out near 11,600 cells at depth 24, because its storage is
flip-flops with little logic around them, and each 4 entries of depth add
about 740 cells. The top came out larger than planned, mainly through the
64-entry correction table and the 256-bit CRC. No depth in the accepted
range brings the total to 92,000, so the depth was set to 28, the value that
comes nearest. No logic was added or removed to reach a size.

Figures
=======

The totals for each depth are given in the following table.

========  ===============  ==========  ==============
EB_DEPTH  partition cells  top cells   total
========  ===============  ==========  ==============
24        11,552           37,956      84,164
28        13,026           37,956      90,060
========  ===============  ==========  ==============
