Own checks on bad inputs
========================

The project's own checks (``mk/checks.mk``, scripts in ``scripts/checks/``)
judge Ilvaite-HRC's RTL, its placed and routed databases and its final
netlist. Until now only ``check_clock_tree`` had been seen to fail. Each of
the other six was run here, unchanged, once on a copy of its input with a
deliberate fault and once on the good input. Every bad input and every
verdict file lies outside the repository, under
``/var/cache/ilvaite_hrc/badinputs/<check>/``. Every check failed on a bad
input. One of three scan faults passed (below).

Inputs
------

The simulation checks ran on the RTL of commit 31b1a24. ``rtl/``, ``tb/``,
``design.json`` and ``scripts/checks/`` are the same at 994405e.

The layout and netlist checks ran on run R7, ``make flow`` of commit 31b1a24
on 8 threads in ``build/flow``. R7 placed and routed the block, then stopped
in the second repair on the extracted routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7534/Y' and net 'net7534' at grid (141645, 27075): found route to 1 pins, expected 5

R7 therefore wrote no ``6_final.odb``, ``.spef`` or ``.v``. In their place the
checks read ``5_4_repair.odb``, the database after the first repair on the
extracted routes, and its extraction ``5_4_repair.spef``, both copied to
``badinputs/good/``. The netlist was written from that copy with the
``write_verilog -remove_cells`` command of ``flow/final.tcl``. These inputs
carry no fill and no second repair, and were never signed off.
``check_utilization`` read R7's ``3_place.odb`` directly.

To redo a run, you set the two folders below and run from the repository
root. OpenROAD ran on 2 threads throughout.

.. code-block:: sh

   B=/var/cache/ilvaite_hrc/badinputs
   G=$B/good

Unknown outputs after reset
---------------------------

The bad RTL drops the reset of the write response register ``bresp`` in
``hrc_regs.sv``, so ``axi_bresp`` holds X until the first write. The copied
``design.json`` names the copied files.

.. code-block:: sh

   mkdir -p $B/x_after_reset/rtl && cp rtl/*.sv $B/x_after_reset/rtl/
   sed -i '318{/bresp  *<= RESPONSE_OKAY;/d}' $B/x_after_reset/rtl/hrc_regs.sv
   python3 -c "import json; d = json.load(open('design.json')); d['files'] = ['$B/x_after_reset/' + f for f in d['files']]; json.dump(d, open('$B/x_after_reset/design.json', 'w'), indent=2)"
   python3 scripts/checks/x_after_reset.py --design $B/x_after_reset/design.json --check-dir $B/x_after_reset/out
   make -f mk/checks.mk check_x_after_reset CHECK_DIR=$B/x_after_reset/good

::

    x_after_reset: axi_bresp[1] was unknown
    x_after_reset: axi_bresp[0] was unknown
    FAIL x_after_reset 2/54 control output bits unknown after reset

On the RTL of 31b1a24::

    PASS x_after_reset 0/54

Adaptation latency
------------------

The bad RTL adds three register stages between the aligner and the LMS.
In the copy of ``ilvaite_hrc.sv`` the block below is inserted above the
``hrc_lms`` instance, whose ``pair_valid``, ``pair_obs_i``, ``pair_obs_q`` and
``reference_words`` then connect to ``..._stage[2]`` (the refline instance
keeps ``reference_words``). The edited file is
``$B/adaptation_latency/rtl/ilvaite_hrc.sv``.

.. code-block:: systemverilog

   logic                pair_valid_stage [3];
   logic [13:0]         pair_obs_i_stage [3];
   logic [13:0]         pair_obs_q_stage [3];
   logic [32*TAPS-1:0]  reference_words_stage [3];

   always_ff @(posedge clk_core_root) begin
     for (int stage = 0; stage < 3; stage++) begin
       if (core_reset) begin
         pair_valid_stage[stage] <= 1'b0;
       end else begin
         pair_valid_stage[stage] <= (stage == 0) ? pair_valid : pair_valid_stage[stage-1];
       end
       pair_obs_i_stage[stage]      <= (stage == 0) ? pair_obs_i : pair_obs_i_stage[stage-1];
       pair_obs_q_stage[stage]      <= (stage == 0) ? pair_obs_q : pair_obs_q_stage[stage-1];
       reference_words_stage[stage] <= (stage == 0) ? reference_words : reference_words_stage[stage-1];
     end
   end

The RTL and ``design.json`` are copied as for the previous check, into
``$B/adaptation_latency``, and the checks are run:

.. code-block:: sh

   python3 scripts/checks/adaptation_latency.py --design $B/adaptation_latency/design.json --check-dir $B/adaptation_latency/out
   make -f mk/checks.mk check_adaptation_latency CHECK_DIR=$B/adaptation_latency/good

::

    adaptation_latency: marked word valid at the FIFO read port after core edge 271
    adaptation_latency: 24 accumulators changed at core edge 279
    FAIL adaptation_latency 8 core cycles, above the limit of 7

On the RTL of 31b1a24 the accumulators moved at edge 276::

    PASS adaptation_latency 5

Scan shift
----------

Three netlists were made from ``$G/5_4_repair.v``, each by a one-line edit.
The flop ``\lms.live_pending_data[7]$_DFFE_PP_`` is the 227th of chain 3 from
``scan_in[3]``. The two swapped flops are the last of chains 0 and 5.

.. code-block:: sh

   sed "207752s/\.SI(_01741_)/.SI(1'b0)/" $G/5_4_repair.v > $B/scan_shift/5_4_repair_si_tied.v
   sed "207751s/\.SE(net468)/.SE(1'b0)/" $G/5_4_repair.v > $B/scan_shift/5_4_repair_se_tied.v
   sed -e '181614s/\.SI(_01901_)/.SI(net9973)/' -e '220854s/\.SI(net9973)/.SI(_01901_)/' \
     $G/5_4_repair.v > $B/scan_shift/5_4_repair_si_swapped.v
   make -f mk/checks.mk check_scan_shift CHECK_NETLIST=$B/scan_shift/5_4_repair_si_tied.v CHECK_DIR=$B/scan_shift/out_tied
   make -f mk/checks.mk check_scan_shift CHECK_NETLIST=$G/5_4_repair.v CHECK_DIR=$B/scan_shift/good

The check failed when SI was tied low, in its trace before any simulation::

    FAIL scan_shift 0/12 1 chains not stitched, first scan_out[3]: net 1'b0 has no driver

With SE tied low on the same flop, the trace passed and the shift simulation
failed::

    scan_shift: chain 3: 454 flops, first known bit after None edges, 101 of 101 bits wrong, FAIL
    FAIL scan_shift 11/12 chains shifted the pattern wrongly

With the SI nets of the last flops of chains 0 and 5 swapped
(``\align.delta2[4]$_DFF_P_`` and ``\refline.banks[0].memory.write_data[31]$_DFF_P_``),
the check passed::

    scan_shift: scan_out[0] from scan_in[5], 454 flops, 0 lockup latches, not inverting
    scan_shift: scan_out[5] from scan_in[0], 454 flops, 2 lockup latches, not inverting
    PASS scan_shift 12/12

The check follows each ``scan_out`` to whichever ``scan_in`` it reaches and
only requires the twelve inputs to differ, so two chains crossed at their ends
still pass, although the chains no longer match ``reports/scan_chains.txt``.
The check now also requires chain k to run from ``scan_in[k]`` to
``scan_out[k]``, and the chain lengths to lie within one flop. On the same
netlist it then failed::

    FAIL scan_shift 0/12 chains cross their ports: scan_out[0] from scan_in[5], scan_out[5] from scan_in[0]

and on the good netlist it still passed (``PASS scan_shift 12/12``).

On the good netlist, every chain started at its own ``scan_in``::

    PASS scan_shift 12/12

SLVT share
----------

The bad database swaps non-SLVT cells, in block order, to their ``_SL``
twins with ``dbInst.swapMaster`` until 40% of the cells are SLVT (17,739 swaps
among 49,667 cells). The snippet is run with ``openroad -python``.

.. code-block:: python

   import odb
   db = odb.dbDatabase.create()
   odb.read_db(db, "/var/cache/ilvaite_hrc/badinputs/good/5_4_repair.odb")
   cells = [i for i in db.getChip().getBlock().getInsts()
            if not i.getMaster().isBlock() and not i.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
   others = [i for i in cells if not i.getMaster().getName().endswith("_SL")]
   for inst in others[:int(0.40 * len(cells)) + 1 - (len(cells) - len(others))]:
       inst.swapMaster(db.findMaster(inst.getMaster().getName().rsplit("_", 1)[0] + "_SL"))
   odb.write_db(db, "/var/cache/ilvaite_hrc/badinputs/slvt_share/5_4_repair_slvt.odb")

.. code-block:: sh

   make -f mk/checks.mk check_slvt_share CHECK_ODB=$B/slvt_share/5_4_repair_slvt.odb CHECK_DIR=$B/slvt_share/out
   make -f mk/checks.mk check_slvt_share CHECK_ODB=$G/5_4_repair.odb CHECK_DIR=$B/slvt_share/good

::

    slvt_share: 49667 standard cells without taps, fill and decap, 19867 of them SLVT
    FAIL slvt_share 40.00% above the limit of 32%

On R7's ``5_4_repair.odb``::

    PASS slvt_share 4.28%

Hold buffers and TT hold
------------------------

The bad database takes out the hold repair. Every ``hold<n>`` instance (1,820
``BUFx2_ASAP7_75t_R``) is removed and its loads are moved onto its input net.
The fault is therefore negative TT hold slack, with a share of 0%. The check
was given the good extraction, which has no parasitics for the removed
buffers' output nets and annotates each merged net only up to the former
buffer input.

.. code-block:: python

   import re
   import odb
   db = odb.dbDatabase.create()
   odb.read_db(db, "/var/cache/ilvaite_hrc/badinputs/good/5_4_repair.odb")
   block = db.getChip().getBlock()
   for inst in [i for i in block.getInsts() if re.fullmatch(r"hold\d+", i.getName())]:
       source, output = inst.findITerm("A").getNet(), inst.findITerm("Y").getNet()
       odb.dbInst.destroy(inst)
       for iterm in list(output.getITerms()):
           iterm.disconnect()
           iterm.connect(source)
       odb.dbNet.destroy(output)
   odb.write_db(db, "/var/cache/ilvaite_hrc/badinputs/hold_buffers/5_4_repair_no_hold.odb")

.. code-block:: sh

   make -f mk/checks.mk check_hold_buffers CHECK_ODB=$B/hold_buffers/5_4_repair_no_hold.odb \
     CHECK_SPEF=$G/5_4_repair.spef CHECK_DIR=$B/hold_buffers/out_no_hold_spef
   make -f mk/checks.mk check_hold_buffers CHECK_ODB=$G/5_4_repair.odb CHECK_DIR=$B/hold_buffers/good

::

    hold_buffers: func worst TT hold slack -44.31 ps at refline.banks[0].memory.macro/waddr_in[1]
    hold_buffers: shift worst TT hold slack -52.46 ps at obs_fifo.core_reset_back.first_stage/RESETN
    FAIL hold_buffers 0.00%,func:-44.3ps,shift:-52.5ps func hold slack negative at TT, shift hold slack negative at TT

On R7's ``5_4_repair.odb`` with ``5_4_repair.spef`` (1,820 hold cells of
132.7 um2 in 6,929.5 um2)::

    PASS hold_buffers 1.91%,func:12.4ps,shift:12.4ps

Note that when no SPEF is found the check estimates parasitics from placement
and prints this in a progress line. Under that estimate the bad database read
-61.2 ps (func) and -60.1 ps (shift), and the good database also failed, by
less than a picosecond::

    FAIL hold_buffers 1.91%,func:-0.6ps,shift:-0.4ps func hold slack negative at TT, shift hold slack negative at TT

That fallback let the check judge a database with no extraction.
``check_hold_buffers`` and ``check_clock_tree`` now fail when the SPEF is
missing. On a copy of ``5_4_repair.odb`` without its SPEF::

    FAIL hold_buffers none /var/cache/ilvaite_hrc/badinputs/nospef/5_4_repair.spef is missing, so the routed database has no extracted parasitics
    FAIL clock_tree none /var/cache/ilvaite_hrc/badinputs/nospef/5_4_repair.spef is missing, so the routed database has no extracted parasitics

A hold repair of the good database with an 80 ps margin and a 30% buffer
cap (``repair_timing -hold``, SS and FF with the extraction) ran for 43
minutes without finishing its first pass and was stopped, so the 8% share
limit was first made to fail on another bad input. It starts from run R8's
routed ``6_final.odb`` (commit 9fbdc2f and later settings, see
``clock_insertion.rst``) and puts two ``BUFx2_ASAP7_75t_R`` cells named
``hold9<n>`` in series in front of the D pin of every scan flop, placed on
the flop, with ``openroad -python``:

.. code-block:: python

   import odb
   db = odb.dbDatabase.create()
   odb.read_db(db, "/work/main/build/flow8/6_final.odb")
   block = db.getChip().getBlock()
   buffer = db.findMaster("BUFx2_ASAP7_75t_R")
   added = 0
   for flop in [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]:
       d = flop.findITerm("D")
       net = d.getNet()
       if net is None:
           continue
       x, y = flop.getLocation()
       for stage in range(2):
           inst = odb.dbInst.create(block, buffer, f"hold9{added:05d}")
           inst.setLocation(x, y)
           inst.setPlacementStatus("PLACED")
           output = odb.dbNet.create(block, f"hold_share_net{added:05d}")
           d.disconnect()
           d.connect(output)
           inst.findITerm("A").connect(net)
           inst.findITerm("Y").connect(output)
           inst.findITerm("VDD").connect(block.findNet("VDD"))
           inst.findITerm("VSS").connect(block.findNet("VSS"))
           net = output
           added += 1
   odb.write_db(db, "/var/cache/ilvaite_hrc/badinputs/hold_share/6_final_hold_share.odb")

It added 10,886 cells in front of 5,443 flops. The check was given R8's
extraction, which has no parasitics for the new nets, on one thread:

.. code-block:: sh

   make -f mk/checks.mk check_hold_buffers CHECK_THREADS=1 \
     CHECK_ODB=$B/hold_share/6_final_hold_share.odb CHECK_SPEF=build/flow8/6_final.spef \
     CHECK_DIR=$B/hold_share/out

::

    hold_buffers: 12566 hold cells of 916.1 um2 in 7715.5 um2 of standard cells
    hold_buffers: func worst TT hold slack 11.87 ps at fir2.imag_from_q[1][8]$_SDFF_PP0_/SI
    hold_buffers: shift worst TT hold slack 11.87 ps at fir2.imag_from_q[1][8]$_SDFF_PP0_/SI
    FAIL hold_buffers 11.87%,func:11.9ps,shift:11.9ps hold cells at or above 8% of the cell area

On R8's own database the same check passed with 1.77% (``make checks`` of
that run, ``clock_insertion.rst``).

Utilization
-----------

The bad database has an outline one step too small. In a copy of R7's
``3_place.odb`` the die and core records lose 2.16 um of height and 8.64 um
of width (``setDieArea`` and ``setCoreArea`` in ``openroad -python``). Rows
and placement are unchanged, because the check reads only the core record.
The core becomes 250.56 x 62.64 um.

.. code-block:: python

   import odb
   db = odb.dbDatabase.create()
   odb.read_db(db, "build/flow/3_place.odb")
   block = db.getChip().getBlock()
   step = block.micronsToDbu(2.16)
   for area, write in ((block.getDieArea(), block.setDieArea), (block.getCoreArea(), block.setCoreArea)):
       write(odb.Rect(area.xMin(), area.yMin(), area.xMax() - 4 * step, area.yMax() - step))
   odb.write_db(db, "/var/cache/ilvaite_hrc/badinputs/utilization/3_place.odb")

.. code-block:: sh

   make -f mk/checks.mk check_utilization CHECK_PLACED_ODB=$B/utilization/3_place.odb CHECK_DIR=$B/utilization/out
   make -f mk/checks.mk check_utilization CHECK_DIR=$B/utilization/good

::

    utilization: cells 6546.0 um2, taps 88.0 um2, macros 2309.2 um2, core 250.6 x 62.6 um (15695.1 um2)
    FAIL utilization 56.98% outside 54% +/- 2 points

On R7's ``3_place.odb`` (core 259.2 x 64.8 um)::

    PASS utilization 53.24%

Summary
-------

==================  =============================================  ===============  =============
Check               Bad input                                      Bad input        Good input
==================  =============================================  ===============  =============
x_after_reset       ``bresp`` without reset                        FAIL 2/54        PASS 0/54
adaptation_latency  three stages before the LMS                    FAIL 8           PASS 5
scan_shift          one SI tied low                                FAIL 0/12        PASS 12/12
scan_shift          one SE tied low                                FAIL 11/12       PASS 12/12
scan_shift          SI swapped between the ends of chains 0 and 5  PASS, then FAIL  PASS 12/12
slvt_share          40% of cells swapped to SLVT                   FAIL 40.00%      PASS 4.28%
hold_buffers        hold buffers removed, TT hold negative         FAIL -52.5 ps    PASS +12.4 ps
hold_buffers        no SPEF beside the database                    FAIL             not run
hold_buffers        two buffers named hold<n> before every flop    FAIL 11.87%      PASS 1.77%
clock_tree          no SPEF beside the database                    FAIL             not run
utilization         outline one step smaller                       FAIL 56.98%      PASS 53.24%
==================  =============================================  ===============  =============

Not run: ``check_clock_tree``, which had already failed on R4 and R5, and
``make checks`` as a whole. No check ran on a ``6_final`` database or netlist,
because R7 wrote none, except the share limit of ``check_hold_buffers``,
which ran on R8's ``6_final.odb``.

Tap store proof
---------------

The mutation check of the sign-off command keeps survivor 105, in which the
term ``state == WINDOW_EMPTY`` on line 86 of ``hrc_tapstore.sv`` is inverted.
The mutant clears ``store_outstanding`` in every state except
``WINDOW_EMPTY``, so the flag falls one cycle after it rose, while the window
access it stands for has only begun. No port shows this. The flag is read only
in ``IDLE``, where the next state has already been taken from it, and in the
clock gate enable, where ``state != IDLE`` keeps the gate open for the rest of
the access.

``make prove`` (``mk/formal.mk``, sources in ``formal/``) now proves with
SymbiYosys and Yices, by k-induction on the committed RTL, that the flag
covers the whole access. The harness drives ``hrc_tapstore`` from the register
agent ``hrc_regs_core``, connected as in the block, with every input of the
agent free. A property module bound into ``hrc_tapstore`` asserts that:

* ``store_outstanding`` is high exactly in the cycle after a store request and
  in every state of the window access (``WINDOW_READ``, ``WINDOW_UPDATE``,
  ``WINDOW_EMPTY``, ``FILL_LOW``, ``FILL_HIGH``);
* ``command_outstanding`` is high exactly in the cycle after a command request
  and in every save and restore state up to ``COMMAND_FINISH``;
* a request reaches only an idle tap store with both flags clear, and never
  together with a request of the other kind;
* ``store_done`` and ``command_done`` find the state back in ``IDLE`` and the
  flag clear.

The harness also asserts that the agent is active with the matching kind
exactly while a request, flag or done pulse of that kind is high, because the
induction does not close without it. The clock gate keeps its latch, in a
model of ``ICGx1_ASAP7_75t_R``, and the clock toggles at every solver step. The
read data of the ``fakeram7_128x64`` macros is left free. The proof runs to 32
steps and closes from 18 steps (9 core cycles) on. A cover run then reaches a
window read, an empty read, a fill, a restore and both done pulses within 19
steps, which shows that the assumptions leave every operation reachable.

Each bad input is a copy of ``rtl/``, ``formal/`` and ``mk/formal.mk`` with
one edit: the survivor applied with the mutation script, the store flag stated
without its request cycle, or the induction cut to 16 steps. To rerun one, you
make the copies and run the target inside a copy:

.. code-block:: sh

   P=/var/cache/ilvaite_hrc/badinputs/prove
   for variant in mutant property depth; do
     mkdir -p $P/$variant/mk && cp -r rtl formal $P/$variant/ && cp mk/formal.mk $P/$variant/mk/
   done
   python3 /var/cache/ilvaite_hrc/mutants_work/mutate.py m105 $P/mutant
   sed -i 's/(window_operation || (idle && store_requested))/window_operation/' $P/property/formal/hrc_tapstore_props.sv
   sed -i 's/prove: depth 32/prove: depth 16/' $P/depth/formal/tapstore.sby
   (cd $P/mutant && make -f mk/formal.mk prove)

On the mutant the base case failed. In its trace a write to a set whose valid
flag is clear enters ``FILL_LOW`` at the fourth core edge (step 7) with the
flag already low, which also breaks the agent assertion of the harness::

    Assert failed in tapstore_formal: ../../../../formal/hrc_tapstore_props.sv:43.7-43.85 (_witness_.check_2248)
    Assert failed in tapstore_formal: ../../../../formal/tapstore_formal.sv:67.7-68.68 (_witness_.check_8)
    DONE (FAIL, rc=2)
    make: *** [mk/formal.mk:13: prove] Error 2

The wrong property failed in the cycle after the request, with the flag high
in ``IDLE``::

    Assert failed in tapstore_formal: ../../../../formal/hrc_tapstore_props.sv:43.7-43.54 (_witness_.check_2248)
    DONE (FAIL, rc=2)
    make: *** [mk/formal.mk:13: prove] Error 2

At 16 steps the base case passed and the induction did not close. The
undecided proof fails the target::

    Temporal induction failed!
    Assert failed in tapstore_formal: ../../../../formal/tapstore_formal.sv:69.7-70.70 (_witness_.check_15)
    DONE (UNKNOWN, rc=4)
    make: *** [mk/formal.mk:13: prove] Error 4

On the committed RTL::

    successful proof by k-induction.
    DONE (PASS, rc=0)
    DONE (PASS, rc=0)

========================================  ===========================  =========  ======
Input                                     Verdict                      make exit  Time
========================================  ===========================  =========  ======
committed RTL and properties              PASS, 6 of 6 covers reached  0          10.0 s
survivor 105 applied                      FAIL at step 7               2          2.2 s
store flag without its request cycle      FAIL at step 5               2          1.4 s
induction cut to 16 steps                 UNKNOWN                      2          3.8 s
========================================  ===========================  =========  ======

Times are for the whole target on one solver process. Note that with both
tasks in one ``sby -j 1`` call, the cover task waited forever once the proof
of the mutant had failed, so ``mk/formal.mk`` calls sby once for each task.
``make prove`` also passed with ``HOME`` unset.

Not run: ``.ci/run`` as a whole, since ``make test`` goes through placement.
Its new check of the proof tools was run alone, with the tools on ``PATH`` and
without them. The proof covers ``TAPS`` = 2 and the control of the tap store,
not the words written to or read from the macros. The mutation check of the
sign-off command is unchanged and still lists survivor 105.
