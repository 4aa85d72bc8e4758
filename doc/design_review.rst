Design review
=============

The plan of Ilvaite-HRC was reviewed before any RTL was written, by reading it
against the requirements and working concrete cases through it. A second
reading of the plan followed, with six more cases. Every finding below shows
a case that failed under the plan as first written, and the change that was
made. The last column names the test or run that covers it. Bench runs are
the ``+test=`` runs of the top-level testbench, and model tests are those of
the reference model.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 9 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - The origin was taken again at every frame marker. A synchronizer that resolves one cycle later pairs a whole frame with x(n+1), and with a 125 MHz tone the error is only 2 dB below the signal.
     - The origin is predicted from the previous one and the count since the last marker, and moves by one sample only after four markers in a row disagree the same way. Steps are counted in ``ORIGIN_STEPS``.
     - Bench run ``align``, with ``clk_obs`` 0.2% slow and then 0.2% fast so that the origin steps both ways, and its added test, which steps the origin down and up onto every value mod 8 and compares every tap after each stepped word (``runs/step_pairing.rst``). Model test of the four-marker tracking.
   * - 2
     - serious
     - Band 0 is trained and band 1 selected. The restore reads words that nothing wrote, so the taps take arbitrary values.
     - A valid flag for each set, in flip-flops, cleared by the core reset. A set whose flag is clear restores as zero taps.
     - Bench run ``tapstore``.
   * - 3
     - serious
     - ``rst_core_n`` alone falls during a write to the tap window. The ``clk_cfg`` slave accepts it, and the write is lost.
     - The AXI ready outputs are low while the core domain is in reset.
     - Bench run ``reset_core``.
   * - 4
     - serious
     - During ``rst_core_n`` the LMS clock gate is shut, so the accumulators see no edge and keep their taps.
     - Every clock gate is open while its domain is in reset.
     - Bench run ``reset_core``, with correction and adaptation off so that every gate is shut when the reset comes.
   * - 5
     - serious
     - With a delay of 300, a marker 100 cycles after a core reset pairs words with samples that were never written.
     - No origin is set until the delay plus ``TAPS`` + 15 samples have been written since the reset.
     - Bench run ``reset_core``.
   * - 6
     - serious
     - Three tap store macros with pins on one edge and a 5 um channel each need 65 um, but the zone gave 52 um.
     - The zones are sized from the macro rows, each macro with its own channel.
     - Placement run, and the floorplan check script.
   * - 7
     - serious
     - A clock spine fed from the west reaches the east taps about 90 ps after the west ones, against a skew limit of 80 ps.
     - One-dimensional H-tree on M6 with equal wire to every tap, matching delay under ungated taps, ``clk_cfg`` matched to the balanced ``clk_core`` insertion.
     - Run R4 and the project's clock-tree check on its extracted routes: at SS clk_core has 36.2 ps of skew over its registers and at most 343.3 ps of insertion, clk_cfg 5.8 ps and clk_obs 16.0 ps. In shift mode the three trees together spread by 80.5 ps and reach 389.6 ps, which is still open.
   * - 8
     - moderate
     - The count was of valid samples, so a gap of 10 cycles moved every later word of the frame by 20 samples.
     - The count advances on every ``clk_obs`` cycle, and only valid samples are written.
     - Bench run ``align`` with gaps. Model test.
   * - 9
     - moderate
     - At a delay of 1,022 and ``TAPS`` = 3 the oldest tap sample is overwritten before it is read.
     - The delay is clamped to 16 through 1,000.
     - Bench runs ``axi`` (clamping) and ``align`` (delays of 16 and 1,000).
   * - 10
     - moderate
     - With ``scan_en`` held at 1 in the flow, no clock edge passes the gates, so most shift paths get no hold repair.
     - The flow's SDC leaves ``scan_en`` free.
     - Flow SDC. Sign-off timing in shift mode.
   * - 11
     - moderate
     - ``tx_i`` = 2047 rounds to 512 and wraps to -512, and a rotated (450, 450) gives 636.
     - Every rounding, the conjugate and the rotator outputs saturate to plus or minus 511.
     - Bench run ``sample_path`` with full-scale inputs. Model tests.
   * - 12
     - moderate
     - With a delay of 300, about 150 words after a restore pair with samples sent under the old taps and NCO words.
     - Words paired with samples near a restore make no update (specification, section LMS update).
     - Bench run ``tapstore`` (band change during adaptation).
   * - 13
     - minor
     - 1,000 outputs on cycles 200 to 1,199 divided by the 999 cycles between them give 1.001.
     - The figure divides by the cycles from the first output to the last, both included.
     - Bench run ``workload``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 9 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 14
     - serious
     - A 1,000-cycle frame ends with 10 cycles of ``obs_valid`` low. The marked word had count 0 and the last word 989, so the aligner could infer only 990 cycles and moved the origin by 1,980 samples, not 2,000. Tracking never caught up.
     - The 17-bit count runs freely and is never restarted. Words are paired, and the next origin predicted, from the difference of counts since the last marker.
     - Bench run ``align`` (gap just before a marker). Model test.
   * - 15
     - serious
     - The transmitter sends zeros with adaptation on and a DC offset in the observation. A zero basis reads as positive, so every update has the same sign and the taps saturate in about 17 ms.
     - The reference word marks a sample whose 10-bit input is zero, and no tap at that position is updated from it.
     - Bench run ``directed`` (silent input). Model test.
   * - 16
     - serious
     - Shift-mode sign-off held ``scan_en`` at 1, so the flops behind the clock gates got no ``scan_clk`` and their hold was never checked.
     - The shift SDC applies the case value at the scan flops' SE pins and leaves the gates' test enables free.
     - Shift-mode SDC, and a flow check that every scan flop's clock pin receives ``scan_clk``.
   * - 17
     - serious
     - A set trained at NCO word A is restored after 1,000,008 samples at word B. The phase has moved by half a turn, so the taps add the residue.
     - The phase of sample n is always W times n modulo 2\ :sup:`32`, reloaded serially on a word change.
     - Bench run ``directed`` (word changed and changed back). Model test.
   * - 18
     - serious
     - ``rst_cfg_n`` falls during a write to the stored window. The address flops clear but the strobe is captured, and the core overwrites set 0.
     - Each reset synchronizer is followed by two plain flip-flops, so that reset assertion is aligned to the clock and timed.
     - Bench run ``directed`` (configuration reset during a stored-window write).
   * - 19
     - serious
     - One AXI word written to a never-saved set sets its valid flag, and a restore then loads 22 arbitrary components.
     - A write into a set whose flag is clear first writes zero to the whole set.
     - Bench run ``directed`` (one word into a never-saved set, then a restore of it). Model test.

Findings 14 to 19 were taken into the specification before the RTL was
written.

Closure review
--------------

The routed design of run R10 was read against the specification's targets
and its plan once it had passed sign-off. Each row is a case found in that
reading and what followed from it. The runs are recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 9 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 20
     - serious
     - Setup at SS closes at +4.4 ps on the LMS accumulate (``lms.live_stage_data[1]`` to ``lms.accumulator[356]``), and R8 lost 55 ps there between the repair's estimate and its routes. On R10's routes the launch is clocked 5.7 ps after the capture, and the derate on the 300 ps of clock path that the two do not share costs about 35 ps.
     - None that held. A planned skew of 24 ps on the accumulator groups (R17) took setup at global route from -32.7 to -121.3 ps and was dropped. R18 and the release build R21 close at +18.8 ps, but only through the repair on the routes (-23.5 ps on their first extracted route). Open.
     - Sign-off ``slack`` on R18 and R21, ``scripts/clock_groups.tcl`` for the groups and paths.
   * - 21
     - serious
     - Macro clock pins were reported but not judged. In shift mode a reference bank's read clock was at 354.5 ps on R10, over the 350 ps limit, and the integrator balances to every sink.
     - The own clock-tree check judges registers and macro clock pins together in each domain and mode. Each macro clock pin is driven by a ``BUFx16f`` in place of a ``BUFx8``.
     - ``make checks`` (``clock_tree``), seen failing on R10's database at 354.5 ps and passing on R18's at 343.1 ps.
   * - 22
     - moderate
     - The plan puts the clk_core trunk on M6 under a non-default rule. Three layouts with the rule failed: overflow on M6 at M4 to M7, 97 violations at M5 to M7 (R9), and 281 spacing violations after the balancing step with double width on M6 only (R11, R13).
     - The trunk is routed as an ordinary clock net on M4 to M7. The specification's Clocking section states this departure.
     - R18, sign-off ``drc`` and ``routing``.
   * - 23
     - moderate
     - The DRT-1231 and RSZ-0074 fallbacks had never run on a real database.
     - The DRT-1231 fallback ran in R13 and the route went on to its end. The RSZ-0074 fallback ran in R18's second repair, whose kept changes met setup at +18.8 ps. The DRT-1231 fallback's second stage, which takes up every signal wire, has not run, and the README says so.
     - R13, R18.
   * - 24
     - moderate
     - A mutant that clears the tap store's outstanding-store flag early survives, since no port shows it, and the proof cited for it was not committed.
     - A k-induction proof of the tap store's request flags (``make prove``) runs in CI and fails on that mutant.
     - ``make prove``.
   * - 25
     - minor
     - R10 reused R7's databases through scan stitching, so no single commit was shown to build a passing design from an empty folder.
     - ``make signoff`` from an empty build folder at one commit (d733531), then sign-off at 55d4ca2, which adds R18's views.
     - R18, ``SIGNOFF PASS``.
   * - 26
     - serious
     - Two builds from an empty folder (R19, R20) did not rebuild R18. Mirroring after the tree repair placed one flop FN instead of N, the routes changed, the timing models differed from the committed ones in 126 to 146 entries each, and setup on the LMS accumulate missed by 4.6 ps.
     - Mirroring runs on the saved database in a stage of its own, where it gave the same result in every run. The release build R21 then gave every database of R18 byte for byte. Row 20 stays open.
     - R21, ``make signoff`` from an empty folder at 7677232, and ``signoff run --release``: ``SIGNOFF PASS`` (``runs/release_runs.rst``).
   * - 27
     - moderate
     - The bench passed an LMS clock gate that opens one cycle early, which leaves the tap bus one update behind after the last update of a burst.
     - The ``lms`` run checks the outputs exactly after a single update with correction on, and the variant is planted as a fourth fault.
     - Sign-off ``faults`` and ``bench``.

Review of the CLIPS register
----------------------------

The ``CLIPS`` register was first built in release 1.1 as an ECO on the routed
database of release 1.0, and is now part of the RTL. The cases below were
worked through the register file's handshake, the output stage and the scan
chains while it was designed.

.. list-table::
   :header-rows: 1
   :widths: 4 9 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 28
     - serious
     - A read that clears the count to zero at its take edge loses a saturated sample that the DAC interface takes at that same edge, so neither read counts it.
     - The count after the take edge starts from the flag of that edge's sample. The specification assigns a sample taken at the take edge to the next read.
     - Bench run ``clips`` (saturations one edge before, at and after the take edge), and the planted fault ``clips_take_loses_saturation``.
   * - 29
     - moderate
     - A sampled copy of the count in the ``clk_cfg`` domain, as the status registers use, is read at one edge and cleared at a later one, and saturations in between are lost.
     - The read goes through the register file's handshake to the core domain, which takes and clears the count at one core edge, the seventh after the read is accepted when nothing is ahead of it.
     - Bench run ``clips``, whose model places each read's take edge from the accept edge.
   * - 30
     - moderate
     - A configuration reset after the take edge drops the read, and the count that it took is lost with it.
     - None, since every transfer outstanding at a configuration reset is dropped. The specification and the interface state it.
     - Not tested. The README lists it.
   * - 31
     - moderate
     - Eighteen new flops on the chains of release 1.0 (seven of 454 flops and five of 453) leave them unequal unless every chain takes one or two.
     - Each chain takes one or two new flops in its clk_core segment, so eleven chains hold 455 flops and one 456.
     - ``make checks`` (``scan_shift``) on the ECO's final netlist in release 1.1. A new layout stitches every chain afresh, within one flop of the others.
   * - 32
     - minor
     - The 16 outputs after ``CTRL.CORR_EN`` rises are not specified, so a count that includes them cannot be predicted.
     - The specification leaves such a count unspecified and tells the host to read ``CLIPS`` once after those outputs.
     - Bench runs ``clips`` and ``workload``, which compare no read that spans them.

Review of the 1.1 GHz grade
---------------------------

Release 2.0 is one layout of the same function, closed against 1.1 GHz
constraints and signed off in both grades. The change was read against the
requirements and the whole plan in one pass, which ran no flow or
simulation. The last column says what covers each finding on the head, and
a finding whose run has not been made is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 2.1
     - serious
     - The outline is fixed and the utilization check allows 54 plus or minus 2 points. The function placed at about 53.5%, and duplicating the four update terms at each of the six tap groups would cost about 175 um2 (1.0 point).
     - About 410 um2 of placed cell area is the budget for every speed fix, the repair at 0.909 ns and the hold buffers. Fixes are ranked by picoseconds gained per um2, threshold swaps first.
     - Trials T1 and T2 (``runs/grade_1100.rst``): no RTL change was needed. T2 placed at 53.59% and routed at 55.84%, with 98.9 um2 more routed cell area than release 1.1 (7,069.6 against 6,970.7 um2). ``make check_utilization`` on every placement.
   * - 2.2
     - serious
     - Insertion reached 343.1 ps (release 1.0) and 346.3 ps (release 1.1) at the macro clock pins in shift, against 350 ps. One more buffer level of about 15 ps fails both grades.
     - Plan 330 ps at SS with the macro clock pins counted. New registers hang on existing leaf buffers, and insertion is measured at tree synthesis of the trial before an RTL fix lands.
     - ``make checks`` (``clock_tree``) on T4's routed layout passes at 340.5 ps (``scan_clk`` at reference bank 0's write clock), so the 350 ps limit is met and the plan's 330 ps is still missed, an open item (``runs/reset_faults.rst``). T2 had failed at 366.2 ps (``runs/grade_1100.rst``).
   * - 2.3
     - minor
     - Late derate on launch and early derate on capture together cost about 10% of the clock path that the two do not share, about 29 ps on release 1.0's worst accumulate path, not 5%.
     - Clock tree changes are ranked with 10% of the unshared path.
     - T2's worst path on the extracted route, the aligner's ``lag`` update, had launch and capture on different trunk taps and lost 41.7 ps to the clocks before 17.3 ps of reconvergence credit (``runs/grade_1100.rst``). The repairs closed it without a tree change, so no tree change has been ranked yet.
   * - 2.4
     - minor
     - ``clk_cfg`` and ``clk_obs`` lose 182 ps at 1.1 GHz while their port budgets stay in ps, so a ``clk_cfg`` path at +150 ps passes a +91 ps screen and fails by 32 ps.
     - The trial runs with all four 1.1 GHz periods and sorts the failing endpoints by domain, each at its own period.
     - Trial T1, ``flow/timing_classes.tcl``, which reports every domain's worst slack with the grade's own periods (``runs/grade_1100.rst``).
   * - 2.5
     - minor
     - 1,000 samples of ``ALIGN_DELAY`` are 909 ns at 1.1 GHz. A loopback of 950 ns works at 1.0 GHz and is beyond the clamp at 1.1 GHz, so every word pairs about 45 samples early.
     - The specification and the integration notes state the usable loop delay in ns for each grade.
     - Specification, section Alignment, and integration notes, section Clocks.
   * - 2.6
     - minor
     - With the crossing bound left at 1.0 ns, two Gray pointer changes 0.909 ns apart can be in flight together, and the IR drop would be judged with the macro powers of 1.0 GHz.
     - The 1.1 GHz limits bound crossings at 0.909 ns and take 3.3, 2.2 and 1.1 mW for the macros. The constraints take the bound from the grade's core period.
     - ``signoff validate`` on the 1.1 GHz limits. Sign-off ``sdc`` and ``ir`` in ``signoff/ilvaite_hrc_1100.toml``.
