.. ============================================================================
.. design_review.rst : review findings and their covers
.. ============================================================================

==========================
Orust-PCS Design Review
==========================

1 Findings
==========

Rows R1 to R15 are the findings of the plan's review, each with its
failing case, and the plan was fixed for them before the specification was
written. Rows L1 to L10 are later cases, found after the plan was fixed,
and are handled in the same way.

Every finding is listed in the following table. Section numbers in
parentheses refer to the specification.

====  ======================================  ========  ======================================  ==========================
id    failing case                            severity  fix, or reason for none                 covered by
====  ======================================  ========  ======================================  ==========================
R1    The deskew hold acted on words already  serious   Each lane sends the marker bit of the   test=deskew, every skew
      read. With tags compared in the top               entry at its read pointer, and a lane   from 0 to DESKEW_RANGE,
      input registers and the hold one stage            that has read its marker is held from   checked flit by flit
      later, an early lane sent two more                the next cycle (4.4, 7.2).
      words after its marker, and every flit
      mixed bytes of two lanes.

R2    Ordered sets were descrambled before    serious   os_detector classifies the raw aligned  test=workload, test=skp
      they were recognized, so SKP was never            words ahead of the descrambler, which   and test=training, against
      tagged and every later word                       holds the LFSR over SKP and reseeds it  the reference model
      descrambled to noise.                             after EIEOS (2.3, 3.1).

R3    SKP add could never fire, because       minor     Lanes are read on 16 of 17 core         test=skp, rx clocks above
      reading only above the low watermark              cycles, and SKP add and drop absorb     and below nominal, adds
      kept the fill above it.                           the drift (4.4, 8).                     and drops counted

R4    The 84 um macros left no room above     minor     A 6 um band above the partitions, and   5-cycle latency assertion
      the partitions for the registers of               the assembler register copied into      in test=workload,
      cycles 1 to 3.                                    each bank's pin channel (7.1, 11.1).    scripts/check_floorplan
                                                                                                and the placement run
                                                                                                (open)

R5    A reset of one lane's rx domain at x4   serious   The write side stops at full with a     test=reset_lanes, each
      stopped the common read, and the other            sticky overflow, and an overflow,       reset alone in mid-
      lanes overwrote their buffers within              underflow, reset or loss of lock on     traffic, and loss of lock
      about 20 ns.                                      any active lane flushes every active    on each lane
                                                        lane (3.4, 4.3).

R6    With flit_ready low the line fills 64   serious   A flit that arrives at a full store is  test=store_full,
      flits in about 544 core cycles, and               discarded whole with err_store_full,    flit_ready held low past
      the 65th flit had nowhere to go.                  and flit_ready may be held low for at   64 flits
                                                        most 64 flits (4.5).

R7    rst_core_n alone during electrical      serious   Each gate is enabled while a reset or   test=idle (each reset
      idle cleared the read pointer while               flush behind it is asserted, and each   alone during idle) and
      the gated rx side kept its write                  side releases its flush only after the  test=reset_lanes (an rx
      pointer, which then moved by three                other side acknowledges (3.5, 3.6).     reset in each cycle of a
                                                                                                flush handshake)
      bits at idle exit.

R8    The rx gate closed before the EIOS      serious   The rx gate closes after the EIOS is    test=idle, entry and exit
      reached the buffer. At idle exit the              written, or after a 16-cycle drain.     at every phase of the
      first words were lost and the aligner             The PIPE input registers stay on the    EIOS, and L0s exit
      kept a stale lock.                                free clock, and lock is cleared at
                                                        idle entry (3.6).

R9    A change from x4 to x2 reassembled two  minor     Width and reversal are taken only       test=width, changes during
      x4 words already in the pipeline as x2            while the flit path is flushed, and     training
      words.                                            each word carries its setting (4.2).

R10   The top's utilization is near 15%       serious   None. Turned macros would reach 52%,    scripts/check_floorplan at
      against 52%.                                      but a FinFET SRAM turned by 90 degrees  every placement (open)
                                                        cannot be manufactured. The miss is
                                                        listed with its measured figure
                                                        (11.2).

R11   The outline is about 1.2 : 1 against 2  serious   None. Upright 84 um macros over a row   scripts/check_floorplan
      : 1.                                              of partitions twice as tall as wide     (open)
                                                        cannot give 2 : 1 overall. The miss is
                                                        listed with its figure (11.2).

R12   A macro pair draws 12 mW over about     serious   The limit is shared as 0.75% in the     signoff ir at both levels,
      3,500 um2, which needs about 2.8% of              partition and 2.25% at the top, with    with the bump sources
      drop at the top against a 2% share.               one bump of each rail over each macro   (open)
                                                        pair (12.1, 12.2).

R13   A 52 x 104 um partition is off the      minor     The outline is set on the site and row  scripts/check_floorplan
      placement grid and at 56% against 58%.            grid at the first synthesis (11.1).     (open)

R14   flit_ready had no input budget, so its  minor     flit_ready takes 380 ps of input delay  signoff sdc and
      paths were unconstrained.                         with the rest of the flit port          constrained checks (open)
                                                        (interface, section 1).

R15   dsk_* and eb_* had no budget, because   minor     Each one-cycle path between the levels  flat timing across the
      they have no top port to derive one               is split, with 350 ps of input delay    hierarchy (open)
      from.                                             at the partition for dsk_read (9.2).

L1    TS1 and TS2 treated as wholly           serious   Only the identifier symbols are         test=training
      unscrambled would fail against a real             unscrambled, and identifiers are
      link partner, which scrambles their               compared only at ordered-set positions
      fields.                                           (2.2, 2.3).

L2    PIPE input timing counted from the      serious   The input registers follow the pin-     pin-referenced timing
      clock at the registers hides a hold               referenced rule of section 10, or       of the routed
      failure at the pin, where data can                capture on the falling edge.            extraction at SS and
      change right after the rx_clk edge.                                                       FF (lane-pipe-pin)

L3    Normal electrical-idle entry would      serious   A lane that has read its EIOS no        test=idle
      trigger the error flush and lose the              longer counts as active for the flush
      last flits.                                       causes (4.3).

L4    The flit stream could not show which    serious   flit_gap, flit_crc_err and              test=fec and
      flit failed or where flits were lost.             flit_fec_err mark each flit (4.7).      test=store_full

L5    With EB_HIGH at EB_DEPTH - 4, an early  serious   A drop on an early lane alone is given  test=deskew, skews 0 to
      lane drops SKP words to no effect, the            back by the hold, so the latest lane    8, and test=skp with
      latest lane reaches EB_HIGH first and             decides. EB_HIGH is 16 and the hold     clocks above and below
      an early lane then needs 32 entries.              limit 10 slots (8.3, 8.4).              nominal

L6    An rx reset on one lane flushed the     minor     The read hold follows the synchronized  test=reset_lanes, one
      link with err_deskew instead of                   rx reset, in step with sts_lock_lost,   err_lock per lane reset
      err_lock, because the read side                   so the lock loss reaches the top first
      stopped before sts_lock_lost arrived.             (5.2).

L7    A flush entered from IDLE with the      minor     The flush indication is held through    test=width, flit_gap after
      datapath gate closed lost flit_gap,               FLUSH, so the gated assembler sees it   each flush
      because its one-cycle pulse reached               once the gate opens (3.6).
      the assembler before the clock did.

L8    An EIOS written just before a flush     minor     An EIOS read in ALIGN is discarded,     test=errors, stale EIOS
      released was read in ALIGN, and the               and in IDLE sts_ready is trusted again  after a flush
      path then waited in IDLE for a ready              after 6 cycles (4.3).
      edge that never came.

L9    At idle exit the PIPE input registers   serious   Three PIPE input stages on the free     test=idle, periods 7 to 9,
      were overwritten while the rx gate was            rx_clk, and the rx gate enabled from    EIEOS word 0 first after
      still closed. With the first valid                the synchronized idle, one edge before  idle, idle falling late on
      word in the cycle in which                        its closed state clears. The third      some lanes
      pipe_rx_elec_idle fell, EIEOS words 0             stage covers a synchronizer that takes
      and 1 were lost and no lane locked.               the fall one edge late (3.6, 7.5).

L10   A lane locked at offset 0 whose EIOS    serious   At offset 0 the aligner passes the      test=idle, period 8, every
      was its last valid word before idle               current word on in the first cycle      lane at offset 0 with its
      kept EIOS word 1 in the aligner                   without a valid word, and not again     EIOS just before idle,
      window, because only a next valid word            when the next valid word arrives (3.2,  PIPE pauses between words
      pushed it out. The fallback closed the            3.6).                                   and inside EIEOS
      gate, trn_rx_idle never rose and the
      link hung without an error flag.
====  ======================================  ========  ======================================  ==========================

2 Status of the Covers
======================

Every testbench run named above exists and passes on the RTL. The floorplan
check passes on the placed partition. The partition was rebuilt after the
fixes of L9 and L10, and its whole sign-off run on that layout covers R12
for the partition (IR drop 0.38%) and R14 for its ports. The
pin-referenced PIPE report of L2, timed on the routed extraction, passes
on the partition of the repaired RTL with hold +24.9 ps at FF (runs
rel12_lane3 and rel14_make_signoff). On the routed top of release 1.2 (run
rel14_make_signoff) the top's IR drop (R12) is 1.09% on VDD and 1.36% on
VSS against 2.25%, and flat timing across the hierarchy (R15) passes with
setup +24.4 ps at SS and hold +5.2 ps at FF.

R11 is not fixed: the outline is 1.09 : 1 against 2 : 1, a listed miss
of the specification's target (run rel14_make_signoff). R10's top
utilization, with the partitions and macros placed as in specification
11.4, is 53.2% at the scan stage, within the floorplan check's band of
52 +- 1.5%.

3 Findings on the Routed Top
============================

Rows T1 to T9 are findings on the top as first routed and signed off
(run make_signoff, SIGNOFF OPEN); T10 to T13 are findings on the fenced layout. Each has a failing case from the top's
own reports. None needed an RTL change.

====  ======================================  ========  ======================================  ==========================
id    failing case                            severity  fix, or reason for none                 covered by
====  ======================================  ========  ======================================  ==========================
T1    Each of the 64 gated rows of the        serious   The table's registers, clock gates and  run top_fence: row slews
      correction table was spread over up               read cones are fenced between the       in limit; run
      to 110 x 110 um, which gave clock                 banks, and each gate's flops form one   top_icg_split: TT clock
      slew of 316.7 ps against 60 ps, the               stretch of a scan chain. Flit output    pin slew 53.5 ps worst,
      latest leaves and hold misses on                  leaves wider than 60 um are split.      0 of 8,809 over 60 ps, on
      scan hops between rows.                                                                   placement parasitics
                                                                                                (routed: see below)

T2    Setup on the head entry read missed     serious   Rechecked once the row leaves were no   run top_fence, +11.3 ps
      by 37.8 ps, launched from late row                longer the latest sinks. No pipeline    after the tree (routed
      leaves.                                           stage was needed at the tree stage.     figure below)

T3    core_clk sinks spread from 427.8 to     serious   The fenced rows need no balancing       run top_icg_split: sinks
      572.0 ps across the hierarchy,                    buffers (436 before). The datapath's    446.4 to 526.0 ps, skew
      144.2 ps against 100 ps.                          root gate, an ICGx1 90 um from its      79.6 ps at SS, one
                                                        trees' roots, put the latest sinks at   balancing buffer
                                                        621.3 ps; gates with over 256 sinks     (routed figure below)
                                                        are now ICGx4.

T4    Hold repaired at global route fell      minor     Repair at global route closes with      run top_macro_leaf_eco3
      by 2.6 ps and setup by 18 ps at                   15 ps of hold and 20 ps of setup
      routing.                                          margin.

T5    The routed repair stage stopped on      serious   The stage routes nothing when the       eco.tcl, in the chain;
      DRT-1231 and each of its router                   repair changes nothing. Routing only    run top_macro_leaf_eco3
      iterations took as long as a full                 the changed nets still stops on
      route.                                            DRT-1231 (T11), so a repair that
                                                        changes anything routes every net.

T6    The placement and tree databases        minor     optimize_mirroring tries its cells in   runs repeat_place,
      differ in bytes from build to build,              an order that follows the nets' memory  repeat_cts and
      and the routes after them.                        addresses, on any thread count. The     mirror_heap_case; runs
                                                        top no longer runs it, because the      repeat_place_fix,
                                                        next stage's legalization undid its     repeat_cts_fix and
                                                        flips.                                  repeat_grt_fix repeat byte
                                                                                                for byte

T7    The top missed 52% utilization and      minor     Channels of 6.8 um; 34, 21 and 13       run top_fence, 37,927 um2
      the 38,000 um2 die-area goal.                     vertical nets crossed them at 10 um.    and 52.7% at the scan stage

T8    The floorplan check failed on routed    minor     It reads the scan-stage databases,      floorplan check on bad
      databases for reasons of its own.                 traces rx_clkN through buffers and      inputs, lane and top
                                                        counts partition chains inside the
                                                        partition's database.

T9    Flat timing in shift mode missed by     minor     In shift mode the resets are tester     flat timing, shift: SS
      224.4 ps on the reset bypass.                     inputs 1 to 5 ns after the shift        setup +106.0 ps
                                                        clock edge.

T10   The fenced top's detailed route left    serious   The legalizer reshuffled the fence      density probes (run
      55,351 violations after its first                 into a ring when repair had left 57     top_fence_density); run
      iteration, four times the earlier                 members outside it. Members outside     top_pull_route: 15,312
      layout's. After placement's repair the            the fence now move to its nearest       violations after
      table's members filled 68 to 97% of               point inside before legalization;       iteration 0, 0 after
      the fence's edge bins and 21 to 38%               members then stay even (82 to 111 a     iteration 7, 1 h 34 min
      of its centre.                                    5 um bin); rebuilt placement 62 to
                                                        69% in every 10 um bin (top_pull).

T11   The routed repair stage stopped with    serious   Kept nets need their guides: without    runs
      DRT-1231 on the fenced top, on an SE              them the router wrote back wires for    top_eco_kept_guides_cleared
      and then an SI pin of correction table            175 of the nets only. Cause of the      and top_eco_kept_guides;
      flops whose nets kept their wires and             stop: the kept wire was cut at a        bad-input case
      whose cells the repair did not touch.             router window edge inside its own pin   route_wires_missing; fixed
                                                        strip (U3). The stage routes the        as U3 (section 5)
                                                        touched nets and the nets so cut; the
                                                        route and repair stages stop on any
                                                        net left without wires.

T12   At global route the scan enable tree    serious   The stage repairs the design rules      run top_grt_final: no
      of the flit store rows slewed 349.0 ps            with scan_en and test_mode free, as     design-rule violation at
      at SS on 51 SE pins: repair_design ran            placement did, and with 35% slew        global route
      with scan_en held by case analysis and            margin, since one SI pin slewed 236 ps
      left the net alone.                               at global route and 336 ps routed.

T13   The sign-off rtl check fails on the     serious   Was listed as a fault of the check      runs rtl_bisect,
      fenced top from the scan stage on, and            (tool). With every SI pin returned to   rtl_scan_si_self,
      passes on its placement-stage netlist.            its own flop the same scan-stage        rtl_names_scan,
                                                        netlist passes, so the check follows    rtl_names_place
                                                        the chains' wiring although it
                                                        compares with scan_en at 0. With all
                                                        68 unnamed flops named in synthesis
                                                        it fails on the placement-stage
                                                        netlist too, and leaves same-named
                                                        registers unpaired; the naming was
                                                        reverted. Stand-ins: equivalence with
                                                        the synthesized netlist, and the scan
                                                        check's trace of every SE to scan_en.
                                                        The check passed on the layouts of
                                                        runs clock_fix_route_signoff and
                                                        rel11_make_signoff, with the command
                                                        reporting nothing failing under the
                                                        row; the row is removed. The earlier
                                                        failing netlists were not run again.
                                                        It failed again on the repaired
                                                        RTL's layout (run rel13_make_signoff)
                                                        and on that synthesized netlist read
                                                        unplaced. Synthesis now names the 68
                                                        flops after ABC, on a copy, so the
                                                        mapping is unchanged (commit ee2feef);
                                                        the check passes on that netlist
                                                        unplaced and on release 1.2's top
                                                        (runs rtl_names_after,
                                                        rel14_make_signoff), and the row is
                                                        removed again.

T14   A placement that differed only by the   serious   Cause found, fixed as U1 (section 5).   run top_rtl_names; runs
      flop names of synthesis gave a tree               The tree builder moves the datapath     tree_clock_paths,
      with core_clk sinks 462.9 to 612.2 ps             gate to the centre of its loads'        tree_outliers_north,
      at SS (skew 149.3 ps, insertion 612.2             bounding box, which 20 registers south  tree_gate_hold,
      ps), against 455.2 to 539.2 ps on the             of the partitions decide (68 um         tree_outliers_north_gate_hold
      kept layout.                                      further north without them), and can    (runs/top_tree_sensitivity);
                                                        hang a leaf cluster 74 to 88 um from    run tree_plan_names
                                                        its branch buffer, a stage of 94 to
                                                        107 ps that set the latest sink in
                                                        every late tree. Holding the gate
                                                        alone did not help.

====  ======================================  ========  ======================================  ==========================

Routed figures of the fenced top with the macro clock leaves after its
routed repair (run top_macro_leaf_eco3, ``make top-gds`` in the working
build; sign-off run top_repaired_signoff and own checks run
top_repaired_checks on it), for the rows above that said "routed figure
open":

- T1: the worst clock pin slews 47.8 ps at TT (70.4 ps in run
  top_pull_route_signoff, where a macro clock pin shared a leaf with 20
  registers); port skew 38.3 ps. Met.
- T2: setup met in both modes; +9.3 ps at SS (func), +186.0 ps (shift).
- T3: core_clk sinks 417.4 to 505.3 ps at SS (skew 87.9 ps) and 245.6
  to 305.6 ps at FF (skew 59.9 ps); check-clock-tree passes at both.
- T4: before the repair, hold was -1.2 ps at FF on one input path
  (trn_flush, run top_macro_leaf_route_signoff). The routed repair added
  one hold buffer and routed the whole top again; hold is +6.3 ps at FF
  after it. Met, with the repair's full route as the cost (T11).
- T5: the stage ran in the make chain and ended with a clean route, 0
  violations after 5 iterations.
- T6: the tree and global-route databases repeat byte for byte (run
  top_repeat); floorplan, grid and scan-stage databases too, and the
  placement database differs in 3 of its 23,110,605 bytes (run
  top_repeat_place). The routed repair's full route gave the same
  violation count at each of its 5 iterations in two runs on the same
  input (top_macro_leaf_eco and top_macro_leaf_eco3); the routed
  databases were not compared, since the first run wrote none.

The make signoff of release 1.0 (run release_make_signoff, a fresh clone
of commit bc60a9b) rebuilt the same flow from synthesis and gave, for the
same rows: T1 clock pin slew 46.0 ps at TT, port skew 37.6 ps; T2 setup
+28.0 ps at SS (func), +183.9 ps (shift); T3 core_clk 418.2 to 505.3 ps
at SS (skew 87.1 ps) and 246.2 to 305.5 ps at FF (skew 59.3 ps); T4 hold
-1.9 ps on trn_flush before the routed repair and +6.2 ps after it; T5 the
repair's full route ended with 0 violations after 7 iterations (1 h 16
min); T6 the partition repeated byte for byte, the top's floorplan, grid
and scan-stage databases too, while its tree stage mirrored three cells
the other way and its routes then differed from the working build's.

4 RTL Freeze
============

The RTL is frozen at commit 4f5e2c7, which holds the fixes of L9 and L10.
After freeze an RTL change needs a reason from a report, a review finding
or a failing test, and is added to the table above.

5 Findings on Release 1.0
=========================

Release 1.0 (commit bc60a9b) held only as built, so its layout was reviewed
for what an ECO or a rebuild would meet. Rows U1 to U9 are those findings,
each with its failing case from the project's own runs; U10 to U12 came
from the sign-off of the first build with their fixes. None needed an RTL
change.

====  ======================================  ========  ======================================  ==========================
id    failing case                            severity  fix, or reason for none                 covered by
====  ======================================  ========  ======================================  ==========================
U1    The top's tree followed placement       serious   The placement stage keeps the south     runs tree_plan,
      (T14): with the 20 strip registers                strip for the port buffers. The tree    tree_plan_names,
      gone, the tree stage of release 1.0               stage takes the table fence down,       tree_plan_release_place,
      gave core_clk 450.3 to 558.4 ps, skew             holds the datapath gate at its loads'   tree_plan_spares
      108.1 ps (run tree_head_newplace).                median and puts repeaters on clock      (runs/top_tree_plan.rst)
                                                        branches over 60 um after
                                                        legalization.

U2    The base layers had no spare cells.     serious   Spare clusters on a grid of 14 um in    runs lane_spares,
                                                        the partition and 20 um at the top,     lane_spares_signoff,
                                                        named spare_KIND_N, inputs tied, scan   top_spares_place,
                                                        spares in the chains; counted in        spares_make_signoff
                                                        utilization and die area.

U3    The routed repair routed all 42,490     serious   The route stage's router cuts straight  runs eco_incremental_repro,
      signal nets again for one hold buffer             wires where its windows meet; a cut     eco_incremental_crop_repro,
      (1 h 16 min), T11.                                inside the net's own M2 pin strip (SE,  eco_incremental_crop_split,
                                                        SI, D of scan flops) made the           eco_incremental_top,
                                                        incremental route stop with DRT-1231.   eco_ndr_kept,
                                                        The stage now routes the touched nets   eco_ndr_kept_restore
                                                        and the nets so cut, and falls back to  (runs/top_eco_incremental.rst)
                                                        a full route only if that fails. On
                                                        the whole top 521 of the 529
                                                        violations left were the kept clock
                                                        nets' non-default spacing at their
                                                        pins; the kept nets now give up the
                                                        rule for the route and take it back
                                                        after it. The route of 12 nets then
                                                        ended clean after four iterations in
                                                        34 min on 7 threads, and only those
                                                        12 nets have other wires (run
                                                        eco_ndr_kept).

U4    trn_flush ended -1.9 ps at FF before    minor     The global route stage repairs the      runs top_grt_input_margin,
      the routed repair in every build.                 core_clk control inputs and the scan    tree_plan_grt,
                                                        inputs of the core_clk chains with 25   spares_make_signoff,
                                                        ps more hold margin, against a          grt_scan_margin,
                                                        measured loss of 15.5 to 16.2 ps. In    rel11_make_signoff
                                                        the clean-clone build                   (runs/release_1_1.rst)
                                                        rel11_make_signoff the extracted
                                                        routed top had hold +8.0 ps at FF
                                                        before the routed repair, which
                                                        changed nothing.

U5    A rebuild of the release commit         serious   optimize_mirroring tries its cells in   runs repeat_place,
      mirrored three tree cells the other               an order that follows the nets' memory  repeat_cts,
      way and routed differently.                       addresses; both levels leave it out.    mirror_heap_case,
                                                        In the clean-clone build                repeat_place_fix,
                                                        rel11_make_signoff every partition      repeat_scan_fix,
                                                        stage through the final database and    repeat_cts_fix,
                                                        views, and the top from synthesis       repeat_grt_fix,
                                                        through global route, repeated earlier  rel11_make_signoff
                                                        builds byte for byte. Open: the top's   (runs/release_1_1.rst)
                                                        detailed route has not been run twice
                                                        from one database.

U6    The hand-off SDC sourced the sign-off   minor     Each level, mode and corner gets an     runs handoff_sdc_numbers,
      installation's helper by its path.                SDC with numeric port delays evaluated  handoff_sdc_views
                                                        on the routed layout; read-back fails
                                                        on a source line.

U7    Flat timing bounded every rx_clkN to    minor     The partition's own exceptions are      runs flat_per_register,
      core_clk crossing by clock pair, so a             applied by register under each lane; a  flat_per_register_bad
      crossing without an exception passed.             crossing left without one fails.

U8    Mutant 99, the misframe check of the    minor     The errors run cuts a chunk short with  run mutants_misframe
      flit assembler, survived both release             electrical idle that has no EIOS and
      runs.                                             checks err_deskew, the discarded flit
                                                        and flit_gap.

U9    Specification 11.3 and the tree         minor     11.3 gives the built layout's counts;   specification 11.3, cts.tcl
      stage's comments described an earlier             the history stays in runs/.
      layout.

U10   In the sign-off of run                  serious   The free-running core_clk registers,    runs port_arrivals,
      spares_make_signoff the core_clk port             APB response among them, were the       u10test, clock_fix_build
      skew is 56.5 ps against 47.05 ps: 6 of            latest sinks, balanced by the builder   (runs/top_clock_findings.rst)
      333 port registers, the APB response              through 11 delay buffers. The tree
      registers at the west edge, arrive 57             stage takes buffers out of that chain
      ps after the mean, on a leaf 53 um                while they stand over 30 ps after the
      from its branch buffer.                           mean, then balances within 70 ps of
                                                        the latest sink (was 85) to keep the
                                                        mean up. Port skew 34.5 ps at SS on
                                                        the routed top (run
                                                        clock_fix_route_signoff).

U11   In the same sign-off 10 of 8,785 clock  serious   A balance buffer takes at most eight    runs u10test,
      pins slew over 60 ps at TT, worst 71.7            registers: a leaf's early registers     clock_fix_build
      ps on flit output entry registers: a              are cut by x into groups, each with     (runs/top_clock_findings.rst)
      BUFx4 balance buffer drives a whole               its own BUFx4. Clock pin slew 40.7 ps
      leaf of 20 registers over 36 um.                  at TT on the routed top (run
                                                        clock_fix_route_signoff).

U12   In the same sign-off the equivalence    serious   The 12 had taken the clock of a flit    runs eq_spare_clock,
      check left 12 of 8,776 registers                  store row, assembler quarter or flit    clock_fix_build
      undecided, all of them top spare flops            output entry gate; moved onto a         (runs/top_clock_findings.rst)
      (spare_flop_23 and 11 more); the                  datapath leaf they were proved (run
      partition's 36 spare flops are proved.            eq_spare_clock). Top spare flops now
                                                        take the clock of the nearest scan
                                                        flop on a net of 300 or more scan
                                                        flops (core_clk, datapath gate).
                                                        equiv proves all 8,773 registers of
                                                        the routed top (run
                                                        clock_fix_route_signoff).
====  ======================================  ========  ======================================  ==========================
