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

===  ========  ==========================================  ==========================================  ==========================================
No.  Severity  Failing case                                Fix                                         Covered by
===  ========  ==========================================  ==========================================  ==========================================
1    serious   The origin was taken again at every frame   The origin is predicted from the previous   Bench run ``align`` with a drifting
               marker. A synchronizer that resolves one    one and the count since the last marker,    ``clk_obs``. Model test of the four-marker
               cycle later pairs a whole frame with        and moves by one sample only after four     tracking.
               x(n+1), and with a 125 MHz tone the error   markers in a row disagree the same way.
               is only 2 dB below the signal.              Steps are counted in ``ORIGIN_STEPS``.
2    serious   Band 0 is trained and band 1 selected. The  A valid flag for each set, in flip-flops,   Bench run ``tapstore``.
               restore reads words that nothing wrote, so  cleared by the core reset. A set whose
               the taps take arbitrary values.             flag is clear restores as zero taps.
3    serious   ``rst_core_n`` alone falls during a write   The AXI ready outputs are low while the     Bench run ``reset_core``.
               to the tap window. The ``clk_cfg`` slave    core domain is in reset.
               accepts it, and the write is lost.
4    serious   During ``rst_core_n`` the LMS clock gate    Every clock gate is open while its domain   Bench run ``reset_core``, with correction
               is shut, so the accumulators see no edge    is in reset.                                and adaptation off so that every gate is
               and keep their taps.                                                                    shut when the reset comes.
5    serious   With a delay of 300, a marker 100 cycles    No origin is set until the delay plus       Bench run ``reset_core``.
               after a core reset pairs words with         ``TAPS`` + 15 samples have been written
               samples that were never written.            since the reset.
6    serious   Three tap store macros with pins on one     The zones are sized from the macro rows,    Placement run, and the floorplan check
               edge and a 5 um channel each need 65 um,    each macro with its own channel.            script.
               but the zone gave 52 um.
7    serious   A clock spine fed from the west reaches     One-dimensional H-tree on M6 with equal     Clock tree run (not yet made).
               the east taps about 90 ps after the west    wire to every tap, matching delay under
               ones, against a skew limit of 80 ps.        ungated taps, ``clk_cfg`` matched to the
                                                           balanced ``clk_core`` insertion.
8    moderate  The count was of valid samples, so a gap    The count advances on every ``clk_obs``     Bench run ``align`` with gaps. Model test.
               of 10 cycles moved every later word of the  cycle, and only valid samples are written.
               frame by 20 samples.
9    moderate  At a delay of 1,022 and ``TAPS`` = 3 the    The delay is clamped to 16 through 1,000.   Bench runs ``axi`` (clamping) and
               oldest tap sample is overwritten before it                                              ``align`` (delays of 16 and 1,000).
               is read.
10   moderate  With ``scan_en`` held at 1 in the flow,     The flow's SDC leaves ``scan_en`` free.     Flow SDC. Sign-off timing in shift mode.
               no clock edge passes the gates, so most
               shift paths get no hold repair.
11   moderate  ``tx_i`` = 2047 rounds to 512 and wraps to  Every rounding, the conjugate and the       Bench run ``sample_path`` with full-scale
               -512, and a rotated (450, 450) gives 636.   rotator outputs saturate to plus or minus   inputs. Model tests.
                                                           511.
12   moderate  With a delay of 300, about 150 words after  Words paired with samples that entered     Bench run ``tapstore`` (band change during
               a restore pair with samples sent under the  before the restore finished, or within 16   adaptation).
               old taps and NCO words.                     samples after, make no update.
13   minor     1,000 outputs on cycles 200 to 1,199        The figure divides by the cycles from the   Bench run ``workload``.
               divided by the 999 cycles between them      first output to the last, both included.
               give 1.001.
===  ========  ==========================================  ==========================================  ==========================================

Second review
-------------

===  ========  ==========================================  ==========================================  ==========================================
No.  Severity  Failing case                                Fix                                         Covered by
===  ========  ==========================================  ==========================================  ==========================================
14   serious   A 1,000-cycle frame ends with 10 cycles of  The 17-bit count runs freely and is never   Bench run ``align`` (gap just before a
               ``obs_valid`` low. The marked word had      restarted. Words are paired, and the next   marker). Model test.
               count 0 and the last word 989, so the       origin predicted, from the difference of
               aligner could infer only 990 cycles and     counts since the last marker.
               moved the origin by 1,980 samples, not
               2,000. Tracking never caught up.
15   serious   The transmitter sends zeros with            The reference word marks a sample whose     Bench run ``directed`` (silent input).
               adaptation on and a DC offset in the        10-bit input is zero, and no tap at that    Model test.
               observation. A zero basis reads as          position is updated from it.
               positive, so every update has the same
               sign and the taps saturate in about 17 ms.
16   serious   Shift-mode sign-off held ``scan_en`` at 1,  The shift SDC applies the case value at     Shift-mode SDC, and a flow check that
               so the flops behind the clock gates got no  the scan flops' SE pins and leaves the      every scan flop's clock pin receives
               ``scan_clk`` and their hold was never       gates' test enables free.                   ``scan_clk``.
               checked.
17   serious   A set trained at NCO word A is restored     The phase of sample n is always W times n   Bench run ``directed`` (word changed and
               after 1,000,008 samples at word B. The      modulo 2\ :sup:`32`, reloaded serially on   changed back). Model test.
               phase has moved by half a turn, so the      a word change.
               taps add the residue.
18   serious   ``rst_cfg_n`` falls during a write to the   Each reset synchronizer is followed by two  Bench run ``directed`` (configuration
               stored window. The address flops clear but  plain flip-flops, so that reset assertion   reset during a stored-window write).
               the strobe is captured, and the core        is aligned to the clock and timed.
               overwrites set 0.
19   serious   One AXI word written to a never-saved set   A write into a set whose flag is clear      Bench run ``tapstore``. Model test.
               sets its valid flag, and a restore then     first writes zero to the whole set.
               loads 22 arbitrary components.
===  ========  ==========================================  ==========================================  ==========================================

Findings 14 to 19 were taken into the specification before the RTL was
written.
