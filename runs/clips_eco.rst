CLIPS ECO runs
==============

Release 1.1 adds the ``CLIPS`` register (specification, section Saturation
count) as a functional ECO on the routed database of release 1.0. These runs
started from ``6_final.odb`` of R22 (md5 2caa4aeea3f609b8e9df270cdb41d3b6,
the same bytes as R18 and R21) on 8 threads. No run of this record was made
from an empty build folder, so none of them is the release build of 1.1.

The change
----------

The patched RTL, synthesized with the base script and settings, has 45,673
cells against 45,381. ``eco/compare.py`` evaluated every register, macro and
clock gate input of both netlists under 16,384 random patterns, then proved
the 787 inputs inside ``regs``, ``output_stage`` and the top equal or not with
z3. Random patterns found 64 changed inputs, and the proofs found 8 more
(``axi_rdata`` bits 4, 14, 15, 22, 23, 26, 30 and 31), which differ only when
a read of address 0x040 meets a set read data bit::

    compare: random patterns found 64 changed endpoints
    compare: 779 endpoints in scope proved equal, 8 differ under a rare condition
    compare: 72 changed, 36 added and 0 removed endpoints

===========================================  ==============================
Item                                         Count
===========================================  ==============================
New registers                                18 (``clip``, 16 bits of
                                             ``regs.agent.clip_count``,
                                             ``regs.read_kind[1]``)
Changed register inputs                      72 (``axi_rdata``, ``axi_rresp``,
                                             ``axi_bresp``, ``rvalid``,
                                             ``read_waiting``, ``read_kind[0]``,
                                             the agent's ``response_data``,
                                             ``active``, ``done_toggle``,
                                             ``request_kind[1]``)
Cone cells in the patched synthesis          763
Cone leaves                                  475 register outputs, 1 port
===========================================  ==============================

The first ECO netlist
---------------------

The first netlist (E0, not committed) placed each new cell at the mean of
the cells it touched and hung every new flop on the nearest ungated
clk_core leaf. Its first extracted route missed setup by 348.3 ps, with 526
failing endpoints::

    -348.3 clip$_SDFF_PP0_/D
    -170.6 regs.agent.clip_count[15]$_SDFFE_PP0P_/D
    -130.9 lms.accumulator[478]$_SDFF_PP0_/D

Three causes showed in the paths. The counter sat in the middle of the strip,
pulled by the 17 loads of the flag, so both the flag's deep cone and the
counter's 16 outputs ran long wires (``clip/D`` carried 24.9 fF and
``clip_count[9]/QN`` 36.3 fF at 462 ps of slew). Eleven of the 18 flops hung
on one leaf of 7 registers. A new flop stitched into a far chain took its SI
from the QN net of a functional flop, which put 30 fF on
``lms.bases[0].taps_of_basis[0].lms_tap.plus_a[5]`` and cost the LMS
accumulate 150 ps.

The netlist step now places each gate at the mean of its nets' centres and
each new flop at the driver of its D pin, gives a leaf two new flops at most,
and reaches a chain point more than 20 um away through a ``BUFx4`` at each
end. With placement parasitics the second netlist missed only on
``clip/D``, by 87.2 ps, and the base had no miss on the same estimate.

The repair error
----------------

The base flow's second repair on the routes stops with RSZ-0074 in every
build. No earlier stage leaves that net short of its pins: the guides of
``_01421_`` are the same eight boxes from ``5_1_grt`` to ``5_4_repair``, and
they and the wire reach all four pins. After ``global_route
-start_incremental`` on a routed database the router holds no route at all
(``grt::write_segments`` wrote an empty file). The resizer then finds no route
for a net that it rebuffers, skips it (RSZ-0075) when no load shares the
driver's gcell, and stops (RSZ-0074) when one does, as ``place7503/A`` does
on ``_01421_``::

    [WARNING RSZ-0075] makeBufferedNet failed for driver place4375/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'lms.bases\[1\].taps_of_basis\[0\].lms_tap.select\[1\]\[2\]$_SDFF_PP0_/QN' and net '_01421_' at grid (151905, 41895): found route to 1 pins, expected 3

Asking the router for its routes (``grt::have_routes``) loads every net's
guides. With that call after ``-start_incremental``, the base's second repair
on R22's ``5_4_repair.odb`` ran both repairs to their end, setup from -10.5
to +30.4 ps and hold from 7.9 to 8.0 ps on the resizer's estimate, with no
RSZ-0075 or RSZ-0074. That trial was not routed or extracted. The ECO's
netlist and repair steps make the call. Six nets of ``5_4_repair.odb`` and
``6_final.odb`` have guides that miss a pin's gcell (``_00631_``,
``_02148_``, ``_03500_``, ``_03580_``, ``_16275_``, ``_42115_``), and which
stage left them so was not traced.

The first routes
----------------

The route of the second netlist stopped in its second optimization iteration
on a pin of a base flop, whose wires the ECO had not changed::

    [ERROR DRT-1231] Pin regs.band\[0\]$_SDFFE_PP0P_/SE does not have access point
    detail_route: WARNING regs.band\[0\]$_SDFFE_PP0P_/SE has no access point, so net270 is routed again

The base script's fallback routed again in the same session. That route
fell from 4,401 to 676 violations in four iterations and then kept 676 through
iteration 64, each later iteration taking no time. The ECO has its own route
step (``eco/route.tcl``), which ends the attempt on DRT-1231 and routes again
in a fresh session with that net taken up, and which fails while any
violation remains.

Run E1
------

E1 is ``make clips`` at the commit that carries this record, on R22's base.
Its netlist step gave 805 new cells (763 cone cells, 18 scan flops and 24
scan buffers) and removed 358 gates of the old cones. No start cell moved,
and 1,332 nets with changed pins were routed again globally, with no
overflow. The chains went from seven of 454 flops and five of 453 to eleven
of 455 and one of 456, and each new flop took its clock from a leaf with at
most one other new flop.

The detailed route stopped on ``regs.band[0]/SE`` with DRT-1231 in the first
attempt, as before, and the second attempt, in a fresh session with
``net270`` taken up, ended with no violation after 27 min::

    eco_route: net270 is routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: clips_4_route routed with no violation

On the first extracted route nine endpoints missed setup at SS::

    -78.6 clip$_SDFF_PP0_/D
    -63.4 regs.agent.clip_count[15]$_SDFFE_PP0P_/D
    -43.4 regs.agent.clip_count[13]$_SDFFE_PP0P_/D
    -14.0 basis.input_i[11]$_SDFF_PP0_/D
    -7.8 fir1.gate.gate_tap2/ENA
    -6.2 basis.nco3.cosine_two[1]$_SDFF_PP0_/D

The three ECO endpoints are the new cones, whose cells come unsized from
synthesis. The others are paths of the base behind the core reset's buffer
tree, whose root net (the QN net of ``align.reset``) had taken the reset
loads of the new cones. The repair step therefore first moves each load of a
new cell onto the nearest net of the same signal in the base's buffer tree
(29 loads moved), then repairs only the ECO's cells and nets. Its estimate,
which still reads the moved nets' old parasitics, ended at -14.0 ps setup
(``basis.input_i[11]``) and -0.5 ps hold at FF, with every ECO endpoint met::

    eco_repair: 29 loads of new cells moved onto nearer nets of the same signal
    [WARNING RSZ-0062] Unable to repair all setup violations.
    clips_5_repair_grt: setup WNS at SS (ps)                         -14.0
    clips_5_repair_grt: hold WNS at FF (ps)                          -0.5

The route of the repair was clean in its first attempt. The final stage
filled the sites again and extracted the routes. Its report, with the flow's
constraints at SS and FF, against release 1.0's final report:

=======================================  ==============  ==============
Item                                     Release 1.0     E1
=======================================  ==============  ==============
Standard cells                           49,498          49,949
Cell area (um2)                          6,921.0         6,967.6
Setup WNS at SS (ps)                     +18.8           +17.6
Hold WNS at FF (ps)                      +7.9            -0.4
Hold WNS at SS (ps)                      +13.4           +16.2
SLVT share, hold buffer share            4.44%, 1.71%    4.45%, 1.70%
clk_core insertion at SS (ps)            276.9 to 314.3  280.9 to 318.8
DRC markers, antenna violations          0, 0            0, 0
=======================================  ==============  ==============

The hold miss of 0.4 ps at FF is on the flow's constraints, which keep 8 ps
of hold uncertainty. The views, the path comparison and the sign-off run of
``signoff/ilvaite_hrc_clips.toml`` on E1 had not run when this record was
written. A later ``make`` started the netlist step again because the
netlist script had been edited (a merge of two clock tracing functions into
one, with the same result), and it was stopped before it routed, so the
databases from ``clips_4_route`` on are E1's. The checks run so far on the
ECO's sources, from this commit's patches:

=========================================  =====================================
Check                                      Result
=========================================  =====================================
``signoff --only lock,design,bench``       PASS, 12 runs (18 items), 57 s
``signoff --only coverage,mutants``        PASS, two control survivors as on 1.0
                                           (FIR2 gate held open, tap store
                                           outstanding flag)
``signoff --only faults``                  PASS, the bench catches
                                           ``clips_take_loses_saturation``
Patched model tests                        78 passed
=========================================  =====================================

The project's own new scripts were each seen to fail on a bad input:
``eco/compare.py`` on a netlist with ten ``AND2`` gates turned into ``OR2``
(46 endpoints outside the patch's scope changed, exit 1), and
``eco/paths_compare.py`` on a report in which one path without an ECO net
lost 5.0 ps (exit 1, against exit 0 on equal reports).

Two more bench checks
---------------------

The ``clips`` run gained two directed checks, written from the
specification: a ``CLIPS`` read cut off by a configuration reset after its
take edge (once right after the edge, once while its response waits with
``axi_rready`` low), and a ``CLIPS`` read presented in the cycle after a
write is accepted (a tap store save, and a write of the stored window). A
queued read has no fixed take edge, so the check finds the edge whose count
the value equals, and requires it to be later than the take edge of an
unqueued read and earlier than the response. On the patched RTL the take
came 4 core edges after the unqueued one in both cases. With the new bench,
``signoff --only lock,design,bench,coverage,mutants`` passed (bench 18 of
18, the same two control survivors) and ``--only faults`` passed.

Each new check was seen to fail on an RTL copy with a planted error:

==================================================  =====================================
RTL copy                                            Failing line
==================================================  =====================================
A configuration reset within 8 edges of a take      first read after the cut-off read:
gives the taken count back                          CLIPS reads 24 (0x00000018), expected 0
The count is taken 7 edges after the read's         read behind a tap store save: CLIPS
handshake, queued or not                            reads 0 (0x00000000), the count at no
                                                    edge from 72114 to the response at
                                                    72143
==================================================  =====================================

A take that is uniformly one edge late passes the queued check, since it
still gives a valid later edge. The older steps of the run catch it.

E1 against sign-off
-------------------

E1's views were built with ``make clips_views`` (every timing model in a
session of its own), and ``signoff run signoff/ilvaite_hrc_clips.toml`` ran
on E1 in two parts, ``--only slack,clocks,electrical,parasitics,corners`` and
``--only`` the logic, layout and deck checks. It is not signed off. Sign-off
found one hold miss, one slew miss and one fault of the configuration::

    fail hold/func/FF: -0.000442 ns (at least 0), align.align_delay[8]$_SDFFE_PP0P_/QN
         to align.delay[8]$_SDFF_PP0_/D; 1 of 11529 endpoints miss
    fail slew/func/SS: 1 pins over; worst regs.agent.clip_count[8]$_SDFFE_PP0P_/SI
         0.3778 ns (at most 0.32)
    fail listed: 1 frozen.except names that match no change: FILLER*

Setup at SS was +17.6 ps, equal to the flow's report.

The logic checks found a fault of the netlist step. ``regs.read_kind[1]``, the
new upper bit of the read kind, belongs to ``clk_cfg``, but the step hung
every new flop on a ``clk_core`` leaf::

    fail clocks: 1 of 5473 registers' clocks and edges differ from the synthesised netlist: regs.read_kind[1]
    fail registers: 30 of 5475 registers' next states differ from the synthesised netlist:
         regs.agent.response_data[16], ...
    FAIL  equiv        4 of 6 items passed
    FAIL  rtl          (the same clock, and 6 registers undecided)

The 30 differing response registers read ``read_kind[1]``. The bench passed
on E1's netlist (gatesim, 24 of 24), since the two clocks are edge aligned
at 2:1 and the flop's value reaches its loads at the same edges in
simulation. The other logic and layout checks passed (size, structure,
crossings, grid, placement, macros, routing, power, IR drop, DRC, LVS, SDC,
constrained, exceptions), ``goals`` could not judge the bench's figures in a
run without the bench, and it gave ``nets_rerouted`` = 2,025.

The hold miss is a crossing from ``clk_cfg`` into ``clk_core`` that the ECO
did not change. Its data path gained nothing, but the launch flop's output
net was routed again by the detailed router (5.94 fF before, 3.44 fF after,
so the flop is 6 ps faster), and its capture leaf arrives 3.8 ps later. On
this path the base had 12.1 ps at FF with the flow's extraction. The repair
could not mend it, because it held every net of the base unchanged.

The slew miss is a scan link. Chain 11 took ``clip_count[7]`` and
``clip_count[8]``, which both went ahead of the same flop 184 um away, and
each was stitched as a detour of its own with a buffer at each end only. The
chain therefore crossed the strip four times, and one of those wires, 223 um
long, had 0.38 ns of slew at SS.

The path comparison (``make clips_paths``) failed::

    endpoints of the base that lost slack: 15428, 3582 through a net of the ECO, 11846 through none
    FAIL paths: the largest loss on a path without an ECO net is 17.7 ps (tolerance 0.5 ps)

Of the 49,580 nets, 843 have other wires than in the base, and 301 of those
had no pin changed by the ECO. The detailed router took them up while it
routed the ECO's nets. They include four ``clk_cfg`` leaves, a ``clk_core``
leaf, a ``fir2`` leaf and the tap store's clock tree. The rest of the losses
come from new wires beside old ones. The worst losses on untouched paths
were 17.7 ps on a scan input (``scan_in[4]`` to ``obs_fifo.sample_q[1]``) and
13.1 ps on a tap store write into its macro, with every such endpoint still
at 82 ps or more of setup slack. The worst 20 setup endpoints at SS moved by
+1.5 to -2.8 ps.

E2
--

E2 keeps E1's cones and placement rules and changes four things:

* The netlist step takes each new flop's clock domain from a register of
  the base on the same clock net in the patched synthesis, and hangs it on
  a leaf of that domain. ``regs.read_kind[1]`` goes to a ``clk_cfg`` leaf
  (37 such leaves) and into a ``clk_cfg`` stretch of chain 1.

* The netlist step stitches the new flops of one chain as a single run, out
  from the insertion point and back, with buffers at most 60 um apart along
  each long wire. It adds 54 scan buffers (E1: 24), and no chain leaves its
  own path twice.
* Before its hold repair, the repair step lets the repair buffer the nets of
  base endpoints under 4 ps of hold slack at FF on the flow's constraints.
  Every base endpoint had at least 7.9 ps there, so only endpoints that lost
  margin to the ECO are released. They are listed in
  ``reports/clips_5_repair_grt_hold_released.txt``.
* ``FILLER*`` is no longer listed under ``[frozen] except``, since the
  frozen check leaves fill out.

The netlist step put ``regs.read_kind[1]`` on a ``clk_cfg`` leaf and into a
``clk_cfg`` stretch of chain 1, and added 835 cells, 54 of them scan
buffers. Before routing, ``signoff --only equiv,rtl`` on ``clips_3_grt.odb``
passed both (6 of 6 and 7 of 7 items). The first detailed route stopped
with DRT-1231 on ``basis.nco5.cosine_two[2]/D`` and was clean in the second
attempt (4,038 violations after the first iteration, none after the last).

The repair released six base nets for hold repair. Hold repair then stopped
on one of them::

    [INFO RSZ-0046] Found 51 endpoints with hold violations.
    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'align.align_delay\[8\]$_SDFFE_PP0P_/QN'.
    clips_5_repair_grt: setup WNS at SS (ps)                         9.1
    clips_5_repair_grt: hold WNS at FF (ps)                          -0.8

The net was free, but its loads were cells of the base, still
``dont_touch``, so the repair had no load that it could move behind a
buffer. The repair now ends by putting a ``BUFx2`` ahead of each endpoint
that still misses hold at FF, after the base's cells are free again. On the
same first route its estimate then read +2.1 ps of hold at FF and +9.1 ps of
setup. E2 was stopped there, and run E3 repeats its repair and the rest
from E2's first route.

E3
--

E3 is E2's netlist and first route with the repair of commit 411e31c and
the rest of the stage. The repair released the same six nets, stopped hold
repair with RSZ-3009 as in E2, and then put one buffer ahead of
``align.delay[8]/D``. The route of the repair's 215 nets was clean in its
first attempt, in 20 minutes. From the start of the repair to the GDS, E3
took 34 minutes on 8 threads.

``signoff run signoff/ilvaite_hrc_clips.toml`` ran on E3 in two parts,
``--only slack,clocks,electrical,parasitics,corners`` and ``--only``
``equiv,rtl,frozen,goals,structure,placement,routing,size,crossings``. Slack
and electrical met every item, so their pending rows (E1's misses) were
removed. Frozen, equiv, routing, placement, structure, crossings and size
passed. The sign-off figures against release 1.0 (R22):

=======================================  ==============  ==============
Item                                     Release 1.0     E3
=======================================  ==============  ==============
Standard cells                           49,498          49,981
Cell area (um2)                          6,921.0         6,970.7
Setup at SS, func (ps)                   +18.8           +15.3
Hold at FF, func (ps)                    +6.0            +1.9
Hold at FF, shift (ps)                   +6.0 or more    +2.8
Hold at TT, func (ps)                    +12.3           +12.4
Slew, capacitance                        met             met
SLVT share, hold buffer share            4.44%, 1.71%    4.53%, 1.70%
clk_core insertion at SS (ps)            276.9 to 314.3  279.8 to 317.5
DRC markers, antenna violations          0, 0            0, 0
=======================================  ==============  ==============

The cells, area, SLVT, hold buffer and insertion rows come from the flow's
final report. The path comparison failed as on E1::

    endpoints of the base that lost slack: 14577, 3186 through a net of the ECO, 11391 through none
    FAIL paths: the largest loss on a path without an ECO net is 17.2 ps (tolerance 0.5 ps)

The LMS accumulate, the block's worst path, went from +18.8 to +15.3 ps
(``lms.accumulator[53]``), and the worst hold at FF from +6.0 to +1.9 ps
(``align.delay[6]``, a ``clk_cfg`` to ``clk_core`` crossing).

A third run, ``--only`` the function, layout, deck and constraint checks,
passed lock, design, bench (18 of 18), coverage, mutants (the same two
control survivors), gatesim (24 of 24), grid, macros, power (68.91 mW), IR
drop, DRC, LVS, SDC, constrained and exceptions. Its goals item could not
judge the layout figures, which the second run had judged (841 cells
added, none moved, 2,091 nets rerouted), and its fault run could not patch
``build/clips/src``, which was a link to E3's folder and is left out of the
check's copy of the project. The fault was caught with the same bench
earlier, in a run on a plain folder. E3's views were built with ``make
clips_views`` (the abstract and both port SDCs equal release 1.0's) and
committed in ``handoff/clips``, and ``--only rebuilt`` then passed. No
single run covers every check, so E3 is not signed off, and the release
build has not run.

``make clips_checks`` on E3 passed all seven of the project's own checks::

    PASS slvt_share 4.53%
    PASS hold_buffers 1.70%,func:12.4ps,shift:12.4ps
    PASS utilization 55.77%
    PASS clock_tree skew:45.6ps,insertion:346.3ps
    PASS scan_shift 12/12
    PASS x_after_reset 0/54
    PASS adaptation_latency 5

The scan shift simulation ran through all twelve chains at their new
lengths (chain 4 with 456 flops, the others with 455), with no bit wrong.

Holding the base's wires
------------------------

Two trials routed E2's ``clips_3_grt.odb`` in a scratch session read from
LEF and DEF, with the base's routed nets turned into special wiring, so that
the router could not take them up. The new wires were then to be copied
into the database shape by shape. Neither trial became part of the flow:

=========================================  ======================================
Trial, 4 threads                           Violations after each iteration
=========================================  ======================================
Every routed net held (48,664), 1,362      7,448, 3,371, 2,883, 2,011, 1,721,
nets to route                              1,555, then stopped
Nets with wires within 1 um of a pin to    4,143, 669, 613, 367, 273, 255, 219,
route left free (12,033), 36,631 held      201, 195, 191, 186, 177, then 174 five
                                           times, 575, 350, then stopped after
                                           70 min
=========================================  ======================================

With every net held, the router could not reach many of the new cells'
pins. The ordinary route of the same nets ended clean after a few
iterations, so the ECO still uses it, and the losses on untouched paths
stand open.

Where the untouched paths lose
------------------------------

E3's path reports were read again, with the nets whose wires differ from
the base's counted apart. A script compared every net's wire in the base's
and E3's final databases (length and shape count): 874 nets differ, and 330
of them had no pin changed by the ECO, so the detailed router took them up
while it routed the ECO's nets. Of the 4,075 endpoint checks that lost more
than 0.5 ps without a net of the ECO on the path, 1,259 run through one of
those 330 nets (worst 14.9 ps) and 2,816 through none (worst 17.2 ps):

=============================  ==========  ==========
Check, mode                    Endpoints   Worst (ps)
=============================  ==========  ==========
Setup at SS, func              1,690       17.2
Setup at SS, shift             1,795       17.2
Hold at FF, func               296         5.2
Hold at FF, shift              294         5.4
=============================  ==========  ==========

The worst of them shows the cause. On ``align.obs_reset_seen`` to
``obs_fifo.read_gray[4]`` no net changed pins or wires, but the load of
``place6231`` (``net6231``, 154.6 um, mostly a run on M6 along the bottom
edge of the core) went from 25.05 to 29.09 fF, and its load ``_43348_``
became 13.8 ps slower::

    base  1   25.0455   74.5368   41.8220  654.5391 ^ place6231/Y (BUFx6f_ASAP7_75t_R)
          5    4.3430   75.2039  103.9930  758.5320 v _43348_/Y (OAI21x1_ASAP7_75t_R)
    E3    1   29.0931   85.7017   41.9092  658.6862 ^ place6231/Y (BUFx6f_ASAP7_75t_R)
          5    4.3469   81.3046  117.7854  776.4717 v _43348_/Y (OAI21x1_ASAP7_75t_R)

The wire is the same shape for shape, so the 4 fF is coupling to wires of
the ECO beside it. The LMS accumulate, which lost 3.5 ps, has no changed or
rerouted net on its path either. Holding the base's wires therefore cannot
meet the tolerance alone, even had it routed clean, since new wires beside
old ones slow the old ones.

Threshold swaps on untouched paths
----------------------------------

Two trials swapped cells of the base on E3's final database and extraction
to their faster threshold twins, endpoint by endpoint, the largest loss
first, keeping the swap that gained most on each round. The twins share
footprint and pins, so wires and parasitics stand. The path reports were
then written again on the swapped database with E3's SPEF:

=========================  ==========  =================  =================  ===========  ========
Run                        Swaps       Setup at SS, func  Hold at FF, func   Setup WNS    LMS
                                       endpoints, worst   endpoints, worst   at SS        acc. 53
=========================  ==========  =================  =================  ===========  ========
E3                         none        1,690, 17.2 ps     296, 5.2 ps        +15.3 ps     +15.3 ps
Setup alone                461         259, 8.2 ps        642, 11.3 ps       +20.8 ps     +28.6 ps
Setup, hold kept           347         688, 10.8 ps       288, 5.2 ps        +20.8 ps     +28.6 ps
=========================  ==========  =================  =================  ===========  ========

The endpoint columns count base endpoints that lost more than 0.5 ps
without a net of the ECO on the path, as ``make clips_paths`` does. Swapping
for setup alone moved the losses to hold, because a faster cell also speeds
up the short paths through it. With each swap kept only where no hold
endpoint behind the cell lost more than 0.4 ps against the base, hold stays
as on E3, and the block's worst setup path ends 2.0 ps better than release
1.0's. What setup loss remains is mostly on scan inputs, where a base flop
drives the next flop's ``SI`` directly and nothing can be swapped (277 of
the 687 func endpoints that still lose more than 0.5 ps), on macro inputs
and output ports (130), and on paths where every swap would cost a hold
endpoint (280, on ``D`` pins). A pass that swapped hold paths to slower twins
under the same rule for setup found 2 swaps for 390 endpoints and was left
out. The second trial became ``eco/recover.tcl``, a stage between the
repair's route and the final stage.

E4
--

E4 is E3's netlist, routes and repair with the recovery stage of commit
2f6c3d9 and the final stage after it, made with ``make clips clips_paths``
on 4 threads in a copy of E3's folder. The stage found 1,957 endpoints that
had lost setup at SS without a net of the ECO and swapped 345 cells. Its
log counted 808 endpoints still short of their base slack by more than 0.4
ps, but it took each count when it left that endpoint, and later swaps
mended some of them: ``obs_fifo.read_gray[4]``, listed 17.2 ps short, ends
9.1 ps above its base slack. The stage now measures every endpoint again at
the end, which changes no swap. By the path reports, 687 func setup
endpoints still lose more than 0.5 ps. The swaps equal the second trial's
setup pass, so the stage repeats it. From the
extraction of the repair's route to the GDS, E4 took 32 minutes on 4
threads, 27 of them in the recovery stage.

=======================================  ==============  ==============  ==============
Item                                     Release 1.0     E3              E4
=======================================  ==============  ==============  ==============
Setup at SS, func (ps)                   +18.8           +15.3           +20.8
Hold at FF, func (ps)                    +6.0            +1.9            +1.9
Hold at FF, shift (ps)                   +6.0 or more    +2.8            +2.8
Hold at TT, func (ps)                    +12.3           +12.4           +12.4
Cells resized (sign-off's count)         none            0               345
SLVT share                               4.44%           4.53%           4.55%
Untouched endpoints losing over 0.5 ps   none            4,075           2,065
Worst loss without an ECO net (ps)       none            17.2            10.8
=======================================  ==============  ==============  ==============

The timing rows are sign-off's (``--only slack,clocks,electrical,parasitics,
corners``, all passed), and the untouched rows come from ``make
clips_paths``, which still fails::

    endpoints of the base that lost slack: 12145, 3144 through a net of the ECO, 9001 through none
    FAIL paths: the largest loss on a path without an ECO net is 10.8 ps (tolerance 0.5 ps)

The 20 worst setup endpoints at SS now all have more slack than release
1.0's 20 worst: ``lms.accumulator[53]``, release 1.0's worst at +18.8 ps,
has +28.6 ps, and the worst is ``lms.accumulator[502]`` at +20.8 ps, which
the ECO left at its base slack (+20.7 ps).

A sign-off run of the logic checks passed equiv, rtl, structure, placement,
routing, size and crossings. Its frozen check failed because the swapped
cells were listed under ``[frozen] except``::

    fail listed: 345 frozen.except names that match no change: place5763, _43346_, ...

The check counts a swap to a twin of the same size as no change of
placement, while its goals count 345 resized cells, so the names were taken
out of the list again.

E4's folder was a copy of E3's, whose ``design.json`` still named
``build/clips_e2/src``, so the first full sign-off run compiled the bench
from there and the planted take-edge fault, patched into
``build/clips/src``, was not caught. With ``design.json`` written again by
``eco/design.py`` (only the folder changed), a second full run of
``signoff run signoff/ilvaite_hrc_clips.toml -j 8`` on E4 covered every
check in one run, with only ``record`` open, as listed::

    PASS  rebuilt      9 of 9 items passed
    PASS  bench        18 of 18 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       1 of 1 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN ilvaite_hrc_clips (not signed off): 31 passed; open: record; not applicable: antenna, levels

Its power is 68.91 mW at TT, and ``make clips_checks`` passed all seven own
checks on E4 with E3's figures but the SLVT share (4.55%). E4 is not the
release build, so these figures are not recorded in ``runs/signoff.csv``.
The release build R25 (``release_runs.rst``) later wrote E4's figures and
views again from an empty folder, and a run on it recorded them.

The ECO's bench at TAPS 1 and 3
-------------------------------

The ECO is made on the routed database of ``TAPS`` = 2, the only one that is
released, but the patched RTL keeps the parameter. Every run of the patched
bench, ``clips`` included, was run at ``TAPS`` = 1 and 3 on a copy of the
sources patched by this commit's patches, as ``tb/run_bench.sh -t 1`` and
``-t 3`` in that copy (Verilator, RTL only)::

    clips        PASS    1.43 s  0 errors      (TAPS 1)
    0 of 12 runs failed
    clips        PASS    1.86 s  0 errors      (TAPS 3)
    0 of 12 runs failed

Neither value was synthesized or laid out with the ECO.
