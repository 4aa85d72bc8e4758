Release runs R19 to R25
=======================

R19 and R20 were to be the release build. Each is ``make signoff`` on 8
threads from an empty build folder, in a worktree of its own, run side by
side on the same machine as R18. R19 ran at commit 4d15698 and R20 at
bc4fb59, which adds only the bench's tap bus check and a fourth planted
fault. Both commits carry R18's hand-off views, and neither changes a file
that the flow reads, so both were expected to rebuild R18 exactly.

Result
------

They did not. R19 ran to the end in 230 minutes, slowed by R20 beside it.
Its own sign-off run (in the worktree, so the lock check had nothing to
compare) failed three checks:

* ``rebuilt``: the LEF and both SDCs were equal to the committed ones, but
  the six timing models each differed in 126 to 146 entries. For example,
  the capacitance of ``axi_arready`` was 0.3645 fF against 0.3588, and the
  setup of ``axi_awvalid`` at FF 58.4 ps against 52.9.
* ``slack``: setup at SS in func missed by 4.6 ps, from
  ``lms.live_stage_data[1]`` to ``lms.accumulator[347]``, with 19 endpoints
  missing by 26.3 ps in all.
* ``record``: the setup figure moved away from R18's.

Every other check passed, and ``make checks`` passed 7 of 7. R20 was stopped
in its last repair route once it was clear it matched R19.

============================  ==================  ==================
Setup WNS at SS, hold at FF   R18 (ps)            R19 (ps)
============================  ==================  ==================
Tree repair, ``4_cts``        +0.6, +7.3          +0.6, +7.3
Global route                  -14.3, +3.4         -14.3, +3.4
First extracted route         -23.5, -2.2         -25.0, -4.0
After balancing               -23.8, -3.9         -25.0, -1.3
After the first repair        -10.5, +7.9         -39.2, +7.9
Final                         +18.8, +7.9         -4.6, +7.9
============================  ==================  ==================

Cause
-----

The databases of R18, R19 and R20 were byte-identical up to the clock tree
(``4_1_cts.odb``), and R19 and R20 were byte-identical through the first
repair route (``5_4_repair.odb``). From the tree repair on, R18 differed.
Written out as DEF, R18's and R19's ``4_cts.odb`` differed in one line: the
flop ``fir2.fir_i[18]`` was placed N in R18 and FN in R19. The log shows the
source::

    R18  [INFO DPL-0020] Mirrored 13357 instances
    R19  [INFO DPL-0020] Mirrored 13358 instances

Five runs of the tree repair stage on R19's ``4_1_cts.odb``, two and then
three at once, gave 13,358, 13,357, 13,358, 13,357 and 13,358 mirrored
instances. In the last three the database written just before
``optimize_mirroring`` was byte-identical, so the mirroring alone decided.
Run on that saved database in a fresh process, ``optimize_mirroring``
mirrored 13,357 instances in six of six runs, and on R18's ``4_cts.odb``
2,393 in six of six (four at 8 threads, two at 1). The step is repeatable
on a loaded database and not inside the repair's process.

One flop's orientation changed the routes enough that the LMS accumulate
went from +18.8 to -4.6 ps. That path is listed open in the README, and this
shows how little margin it has.

Fix
---

The tree repair stage now ends with ``detailed_placement`` and writes
``4_2_cts_repair.odb``, and a new stage (``flow/cts_mirror.tcl``) loads it,
mirrors, reports and writes ``4_cts.odb``. The placement stage also runs
``optimize_mirroring`` in the repair's process, but it gave R18's
``3_place.odb`` byte for byte in R18, R19, R20 and two more runs from R18's
``3_1_global_place.odb`` at 8 threads, so it is left as it is.

``make global_route`` with the new stages, from a copy of R18's folder
through ``4_1_cts.odb``, wrote a ``4_2_cts_repair.odb`` identical to the
three probes and a ``4_cts.odb`` identical to R18's
(md5 8ed590a781d86ba45c3b216b9a6d0a1a), and a ``5_1_grt.odb`` identical
to R18's (md5 fcbf8b6b739c08e9f272fc57baacd7fa), with the same stage report.
``make route`` then wrote a ``5_2_route.odb`` identical to R18's (md5
87cd4654394affcb2581fc5250aaa9c3), with the same violation count at every
routing iteration, in 53 minutes.
Since the later stages gave the same bytes in R19 and R20, a build from an
empty folder with the new stages is expected to give R18's database and
views again.

Threshold swaps
---------------

A scripted ECO that swaps LVT and RVT cells on the setup paths under 20 ps
at SS for their SLVT twins, on R19's final database and extraction, swapped
605 cells in one round and took setup from -4.6 to +21.1 ps, with hold at
FF unchanged at +7.9 ps. The twins differ only in the threshold implant, so
routes and parasitics stand. It is not part of the flow, because the release
build must reproduce R18's committed views.

Release run R21
---------------

R21 is release 1.0. It is ``make signoff NUM_CORES=8`` from a clean
checkout of commit 7677232, which holds the mirroring stage, with the build
folder empty at the start. It ran alone on the machine until its own
sign-off run began, and then ``signoff run signoff/ilvaite_hrc.toml
--release -j 6`` ran beside it on the same build folder, with its reports in
a folder of its own. ``make signoff`` took 237 min 48 s (R18 took 193 min
32 s). The flow reached ``6_final.odb`` after 192 minutes, and the rest went
to the views, the two sign-off runs side by side and ``make checks``.

Every database that R18 kept was written again byte for byte, from
``2_1_floorplan.odb`` to ``6_final.odb``, together with ``1_synth.v``,
``6_final.v`` and ``6_final.def``. The new ``4_2_cts_repair.odb`` has no R18
counterpart. ``6_final.spef`` differed only in its ``*DATE`` line, and
``6_final.gds`` only in the dates of its library and 173 structure headers.
The six timing models, the abstract and both port SDCs were equal to the
committed ones.

============================  ==================================
Database                      md5, R18 and R21
============================  ==================================
``3_place.odb``               776b3af5cfc8d89d51a91f0836adb9f9
``4_cts.odb``                 8ed590a781d86ba45c3b216b9a6d0a1a
``5_1_grt.odb``               fcbf8b6b739c08e9f272fc57baacd7fa
``5_2_route.odb``             87cd4654394affcb2581fc5250aaa9c3
``5_4_repair.odb``            5764663fbc5f01dcef92b612b26c444f
``5_5_repair.odb``            fbd972ac4a7986fba32404ab0aa2ae95
``6_final.odb``               2caa4aeea3f609b8e9df270cdb41d3b6
============================  ==================================

Both sign-off runs ended the same way::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ilvaite_hrc: 31 passed; not applicable: frozen, antenna, levels

The release run's report gives ``"release": true`` and nothing left out.
Its main figures:

::

    setup/func/SS   0.018769 ns  lms.live_stage_data[1]$_DFFE_PP_/QN to lms.accumulator[53]$_SDFF_PP0_/D
    hold/func/FF    0.005964 ns  obs_i[7] to obs_fifo.sample_i[7]$_DFF_P_/D
    hold/func/TT    0.012255 ns  ... to lms.accumulator[173]$_SDFF_PP0_/SI
    recovery/shift/SS  1.204 ns  rst_obs_n to obs_reset_sync.second_stage/SETN
    setup/shift/SS  3.0518 ns    scan_en to fir0.gate.gate/SE
    drop/VSS        2.8303 %     19.8 mV at obs_fifo.storage.macro
    total           68.79 mW     test=workload, mode func, corner TT

``make checks`` then passed 7 of 7::

    PASS slvt_share 4.44%
    PASS hold_buffers 1.71%,func:12.3ps,shift:12.3ps
    PASS utilization 53.24%
    PASS clock_tree skew:42.6ps,insertion:343.1ps
    PASS scan_shift 12/12
    PASS x_after_reset 0/54
    PASS adaptation_latency 5
    checks: 0 of 7 failed

The picture of the routed design that the flow draws was equal to the
committed one.

Rebuild R22 on a second machine
-------------------------------

R22 repeats R21 on a machine that replaced the first, with the same
installed tools and sign-off command 1.6d. It is ``make signoff
NUM_CORES=8`` from a clean checkout of commit 7677232 with the build folder
empty at the start. It ran alone, apart from ``make test`` at commit
3264217 on 4 threads from its 25th to its 50th minute, and then
``signoff run signoff/ilvaite_hrc.toml --release -j 6`` beside it once
``6_final.odb`` and the views were written, as in R21. The flow reached
``6_final.odb`` after 170 minutes (R21: 192) and ``make signoff`` took
209 min 25 s (12,565 s).

Each of the seven databases in the table above had the same md5 as in R18
and R21. The six timing models, the abstract and both port SDCs were equal
to the committed ones, and so was the picture of the routed design. Both
sign-off runs ended::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ilvaite_hrc: 31 passed; not applicable: frozen, antenna, levels

The release run's report gives version 1.6d, ``"release": true`` and
nothing left out.

The report's figures equal R21's, among them setup +18.769 ps and hold
+5.964 ps in func, shift recovery +1,203.962 ps, 49,498 placed cells,
IR drop 2.830% and 68.79 mW. ``make checks`` passed 7 of 7 with the figures
of R21.

Base build R23 for release 1.1
------------------------------

R23 is ``make flow views NUM_CORES=8`` from a clean checkout of commit
cd206c9, which changes no input of the base against 7677232, with an empty
build folder. It ran beside other work of 4 to 8 threads (views, path
reports and sign-off runs of the ECO) and took 160 min 18 s.

Its ``6_final.odb`` does not have release 1.0's md5 (2e603583 against
2caa4aee). The databases are equal up to ``4_cts.odb`` and differ from
``5_1_grt.odb`` on, where one count in the written database is 46 instead
of 45 and the file is 8 bytes longer. What the design holds is the same, as
far as it was compared:

=========================================  ====================================
Compared with R22                          Result
=========================================  ====================================
``6_final.def``, ``6_final.v``             same md5
``6_final.spef``                           same but for the ``*DATE`` line
Every stage log from ``5_1_grt`` on        same but for run times and memory
Global route guides of every net           same (odb, net by net)
Timing models, abstract, port SDCs         same as the committed ``handoff/``
=========================================  ====================================

The differing bytes were then traced in the databases themselves. With the
congestion map, guides, wires, special wires, properties, instances, nets,
blockages and rows taken out of both ``5_1_grt.odb`` by script, the two files
still differed by 8 bytes. Every remaining difference is a list of 4-byte
instance terminal ids that the database keeps for each access point of the
pin access: two such lists are one entry longer in R23. The extra entries are
``hold9255/A`` and ``hold9255/Y``, a hold buffer that the global route
stage's repair adds, and each was already in its list once. R22's lists hold
``hold9230/A`` twice as well. In ``6_final.odb`` the same two lists (1,325
entries against 1,326) are the only difference between R22 and R23, and the
rest of the 134.7 MB file is equal byte for byte once those 8 bytes are
skipped. The preferred access point of every terminal is the same in both.

The lists are the router's own bookkeeping of which terminals use an access
point, and they do not reach DEF, the netlist, SPEF or any report, which is
why the design is the same. How often a terminal of a newly inserted cell is
entered again depends on the order in which OpenROAD updates pin access
after the repair and legalization, and that order varied between R22 and
R23 at the same thread count. R22 had only ``make test`` beside it, for 25
minutes, and R23 had runs of the ECO beside it for most of its time. Whether
load alone decides it was not tested. The base scripts are frozen, so the
flow keeps this step as it is, and R23 does not meet the rule that the base
rebuilds release 1.0's database byte for byte.

Base rebuild R24
----------------

R24 is ``make signoff NUM_CORES=8`` from a clean checkout of commit
0a0c17d, with the build folder empty at the start, meant as the release
build of 1.1. Beside it ran path reports, trials and ECO stages of 4 threads
for most of its time. Once the base's views were written, after 213
minutes, it was stopped before the ECO's synthesis had ended, because the
ECO gained a recovery stage during the run (``clips_eco.rst``, E4), so its
ECO part would no longer be the one to release.

Every database of the base had the md5 of R22's, from ``2_1_floorplan.odb``
to ``6_final.odb`` (2caa4aeea3f609b8e9df270cdb41d3b6), and ``1_synth.v``,
``6_final.v`` and ``6_final.def`` were equal as well. ``6_final.spef``
differed only in its ``*DATE`` line, and the six timing models, the
abstract and both port SDCs were equal to the committed ``handoff/``. So
the base rebuilt release 1.0 byte for byte under load, and R23's two extra
list entries were not repeated. Load alone therefore does not decide them,
and what does is not known.

``signoff run signoff/ilvaite_hrc.toml --release -j 6`` then ran in R24's
checkout, with its reports in a folder of its own and the lock compared.
It ended as R21's and R22's did, with the same figures (setup +18.769 ps
and hold +5.964 ps in func, 68.795 mW) and ``"release": true``::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ilvaite_hrc: 31 passed; not applicable: frozen, antenna, levels

Release run R25
---------------

R25 is the build of release 1.1. It is ``make signoff NUM_CORES=8`` from a
clean checkout of commit 42f0534 on a newly installed machine of the same
kind, with the build folder empty at the start and sign-off command 1.6d.
Beside it ran ``.ci/run`` at the same commit on 4 threads, from its 46th to
its 73rd minute (passed), and then these, the sign-off runs with their
reports in folders of their own:

=============================================================  ============
Run beside ``make signoff``                                    Minutes
=============================================================  ============
``signoff run signoff/ilvaite_hrc.toml --release -j 4``        220 to 256
``make checks`` on the base                                    293 to 305
``signoff run signoff/ilvaite_hrc_clips.toml --record -j 6``   346 to 376
``make clips_checks``                                          347 to 363
``signoff run signoff/ilvaite_hrc_clips.toml --release -j 8``  376 to 403
=============================================================  ============

The base
~~~~~~~~

Each of the seven databases in the table of R21 had the same md5 again,
``6_final.odb`` included (2caa4aeea3f609b8e9df270cdb41d3b6), and the six
timing models, the abstract and both port SDCs were equal to the committed
``handoff/``. The flow reached ``6_final.odb`` after 211 minutes and the
views after 220. The base's release run ended as R21's, R22's and R24's,
with the same figures (setup +18.769 ps and hold +5.964 ps in func,
68.795 mW)::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ilvaite_hrc: 31 passed; not applicable: frozen, antenna, levels

The ECO
~~~~~~~

The ECO stage started on R25's own base after its views, at minute 220,
and wrote the same figures as E4 at every step: the same 72 changed and 36
added register inputs, 835 new cells placed with no start cell moved, the
first detailed route stopped by DRT-1231 on ``basis.nco5.cosine_two[2]/D``
and clean in the second attempt, the repair of 215 nets, and 345 cells
swapped by the recovery stage. The picture of the routed ECO and all nine
views in ``handoff/clips`` (E4's) were equal byte for byte, so E4's views
are the release's.

=======================================  ==============  =================
Stage of the ECO                         Minutes         Ended at minute
=======================================  ==============  =================
Patched synthesis and cone comparison    2               222
Netlist, placement, global route         2               224
Detailed route, two attempts             60              284
Extraction, repair, global route         4               288
Detailed route of the repair             25              313
Extraction and setup recovery            21              334
Fill and final database                  1               335
GDS and picture                          3               338
Views, one corner a session              6               344
=======================================  ==============  =================

The base's release run ran beside the ECO from minute 220 to 256.

Sign-off's figures for the two databases of R25:

=======================================  ==============  ==============
Item                                     Base            ECO
=======================================  ==============  ==============
Standard cells, routed                   49,498          49,981
Cells synthesized                        45,373          45,665
Cell area (um2)                          6,921.0         6,970.7
Cells added, removed, swapped, moved                     841, 358, 345, 0
Nets routed again                                        2,091
Setup at SS, func (ps)                   +18.8           +20.8
Hold at FF, func and shift (ps)          +6.0, +7.9      +1.9, +2.8
Hold at TT (ps)                          +12.3           +12.4
Worst slew (ps, limit 320)               276.7           304.9
IR drop, worse rail                      2.83%           2.83%
Power, workload at TT (mW)               68.79           68.91
=======================================  ==============  ==============

The frozen check found no change of ports, pins, pin order, outline or
placement against the base's ``6_final.odb``, and the 358 removed gates of
the old cones are the names listed under ``except``. The worst slew is the
scan enable of the new ``regs.agent.clip_count[15]``.

Paths before and after
~~~~~~~~~~~~~~~~~~~~~~

``make clips_paths``, inside ``make signoff``, wrote the 20 worst endpoints
of each mode before and after the ECO (``build/clips/reports/paths.txt``).
The first five in func::

    func setup at SS, 20 worst endpoints before and after
    before ps  endpoint                              after ps  endpoint
         18.8  lms.accumulator[53]$_SDFF_PP0_/D          20.8  lms.accumulator[502]$_SDFF_PP0_/D
         20.4  refline.banks[3].memory.macro/raddr_in[6] 21.4  lms.accumulator[499]$_SDFF_PP0_/D
         20.7  lms.accumulator[502]$_SDFF_PP0_/D         23.1  lms.accumulator[490]$_SDFF_PP0_/D
         21.3  lms.accumulator[499]$_SDFF_PP0_/D         23.9  lms.accumulator[482]$_SDFF_PP0_/D
         22.7  lms.accumulator[169]$_SDFF_PP0_/D         25.1  regs.agent.clip_count[15]$_SDFFE_PP0P_/D

    func hold at FF, 20 worst endpoints before and after
    before ps  endpoint                              after ps  endpoint
          7.0  obs_fifo.sample_i[7]$_DFF_P_/D             1.9  align.delay[6]$_SDFF_PP0_/D
          7.1  regs.write_data[10]$_DFFE_PP_/D            2.6  basis.nco3.phase_low[5]$_DFF_P_/D
          7.3  regs.write_data[11]$_DFFE_PP_/D            2.6  basis.nco3.step[5]$_DFFE_PP_/D
          7.5  regs.write_busy$_SDFFE_PP0P_/D             3.0  basis.nco3.target_word[6]$_DFFE_PP_/D
          7.9  regs.agent.valid_flags[53]$_SDFFE_PP0P_/SI 3.5  basis.nco3.phase_low[4]$_DFF_P_/D

Setup at SS gained on the LMS accumulate, by the recovery stage's swaps. Hold
at FF lost 4 to 5 ps on endpoints of the base that the ECO did not touch.
The clock-tree check shows the ``clk_core`` registers clocked about 3 ps
later than in the base at every corner, although the ECO routed only leaf
nets of that tree again. The cause of that shift was not looked into in this
run. Every endpoint still meets hold, the 8 ps uncertainty included.

The comparison still fails, with E4's figures::

    endpoints of the base that lost slack: 12145, 3144 through a net of the ECO, 9001 through none
    FAIL paths: the largest loss on a path without an ECO net is 10.8 ps (tolerance 0.5 ps)

The ECO routed 1,362 nets again in its netlist step and 215 in its repair,
listed in ``clips_3_grt_nets.txt`` and ``clips_5_repair_grt_nets.txt``
under ``build/clips/reports/``. Sign-off counts 2,091 nets whose wires
differ from the base, which includes the nets that the detailed router took
up on its own.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff run --release --record`` is refused by the command::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the ECO's figures were recorded first by ``signoff run
signoff/ilvaite_hrc_clips.toml --record -j 6`` in R25's checkout, with the
``ilvaite_hrc_clips:record`` row taken out of ``signoff/pending``, and that
run's ``runs/signoff.csv`` and ``signoff/pending`` were committed as c249ba4,
which changes no other file. ``signoff run signoff/ilvaite_hrc_clips.toml
--release`` then ran in the checkout at c249ba4.

It ended with ``SIGNOFF PASS``, ``"release": true`` and nothing left
out::

    PASS  rebuilt      9 of 9 items passed
    PASS  slack        45 of 45 items passed
    PASS  bench        18 of 18 items passed
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ilvaite_hrc_clips: 32 passed; not applicable: antenna, levels

The recording run had also passed every check (31, with ``record`` not
applicable while it wrote the figures). ``make clips_checks`` passed 7 of 7,
with the SLVT share at 4.55%, hold buffers at 1.70% with TT hold +12.4 ps,
utilization 55.77%, clock skew 45.6 ps and insertion 346.3 ps at SS
(``scan_clk``), scan shift through 12 of 12 chains at the new lengths, 0 of
54 unknown outputs and an adaptation latency of 5. ``make checks`` on the
base passed 7 of 7 with R21's figures.

``make signoff`` ran its own sign-off runs, checks and path comparison
after the ECO's views, at the same commit but with the checkout's
``runs/signoff.csv`` and ``signoff/pending`` as in c249ba4 once the
recording run had written them. It ended after 415 min 44 s (24,944 s) with
exit status 2, because ``make clips_paths`` failed as listed::

    SIGNOFF PASS ilvaite_hrc: 31 passed; not applicable: frozen, antenna, levels
    checks: 0 of 7 failed
    paths_compare: FAIL paths: the largest loss on a path without an ECO net is 10.8 ps (tolerance 0.5 ps)
    SIGNOFF PASS ilvaite_hrc_clips: 32 passed; not applicable: antenna, levels
    checks: 0 of 7 failed

Not checked in R25
~~~~~~~~~~~~~~~~~~

The cause of the 3 ps later ``clk_core`` clock in the ECO's database, and
of the hold lost on endpoints that the ECO did not touch, was not looked
into. The ECO was built only at 8 threads and only on this base, so whether
it repeats at another thread count is not known.

Not checked
-----------

The threshold swap on R19 was not followed by a new GDS, hand-off views or
a sign-off run. R21 and R22 show that the flow repeats at 8 threads on two
machines of the same kind. No run has been made at another thread count,
and the placement stage's own mirroring is repeatable in the runs made so
far (seven) without being understood.
