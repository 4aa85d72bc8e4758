Ilvaite-HRC integration
=======================

Ilvaite-HRC (``ilvaite_hrc``) is a flat hard block in ASAP7 that corrects the
harmonic residue of one transmit chain. You place it as a strip between the
transmit DFE to the north and the observation receiver to the south, with the
DAC interface to the east and the register bus, clocks, resets and scan
ports to the west. Its function, ports and registers are described in the
Ilvaite-HRC specification and the Ilvaite-HRC interface.

The block is one layout of the function of release 1.1, in the outline and
with the pins and macros of release 1.0, signed off in a 1.0 GHz grade and a
1.1 GHz grade. This layout has not been built yet, so every measured figure
here was measured on the layout of an earlier release, and its run is named
beside it. Most come from run R21, the build of release 1.0 (commit
7677232), and a few from run R25, the build of release 1.1 (section Releases
1.0 and 1.1). Both releases were signed off at 1.0 GHz only. R21 rebuilt the
earlier signed-off run R18 byte for byte, so figures measured on R18 hold
for R21 too and are named as R18's where only R18 was measured. When the
current layout is built, the tables are renewed from its run.

Outline and pins
----------------

==============================  ==================================
Item                            Value
==============================  ==================================
Die                             263.52 x 69.12 um, origin at (0, 0)
Core                            259.2 x 64.8 um, 2.16 um in from every edge
Macros                          eight, all inside the core
Signal pins                     219, on the die edge, 0.24 um deep
Supply pins                     ``VDD`` and ``VSS`` on M7 (Power, below)
==============================  ==================================

Every pin is 0.024 um wide. Positions below are pin centres in um, taken
from R21's routed DEF (release 1.0). A bus runs at an even pitch from the
first position to the last. On the west and east edges its highest bit is at
the south end, and on the north and south edges bit 0 is at the west end.

West edge, M4, pitch 0.432 um, listed south to north:

====================  ========  ========
Ports                 From y    To y
====================  ========  ========
``scan_out[11:0]``    4.764     9.516
``scan_in[11:0]``     9.948     14.700
``scan_en``           15.132
``scan_mode``         15.564
``rst_obs_n``         15.996
``rst_core_n``        16.428
``rst_cfg_n``         16.860
``axi_rvalid``        17.292
``axi_rresp[1:0]``    17.724    18.156
``axi_rready``        18.588
``axi_rdata[31:0]``   19.020    32.412
``axi_arvalid``       32.844
``axi_arready``       33.276
``clk_core``          33.708
``clk_cfg``           34.140
``clk_obs``           34.572
``scan_clk``          35.004
``axi_araddr[11:0]``  35.436    40.188
``axi_bvalid``        40.620
``axi_bresp[1:0]``    41.052    41.484
``axi_bready``        41.916
``axi_wvalid``        42.348
``axi_wstrb[3:0]``    42.780    44.076
``axi_wready``        44.508
``axi_wdata[31:0]``   44.940    58.332
``axi_awvalid``       58.764
``axi_awready``       59.196
``axi_awaddr[11:0]``  59.628    64.380
====================  ========  ========

East edge, M4, pitch 0.864 um, listed south to north:

====================  ========  ========
Ports                 From y    To y
====================  ========  ========
``dac_q[11:0]``       24.204    33.708
``dac_i[11:0]``       34.572    44.076
``dac_valid``         44.940
====================  ========  ========

North edge, M5, pitch 0.912 um, listed west to east:

====================  ========  ========
Ports                 From x    To x
====================  ========  ========
``tx_valid``          150.636
``tx_i[11:0]``        151.548   161.580
``tx_q[11:0]``        162.492   172.524
====================  ========  ========

South edge, M5, pitch 0.192 um, listed west to east:

====================  ========  ========
Ports                 From x    To x
====================  ========  ========
``obs_valid``         90.540
``obs_frame``         90.732
``obs_i[13:0]``       90.924    93.420
``obs_q[13:0]``       93.612    96.108
====================  ========  ========

The north pins sit above the basis zone and the south pins below the
observation FIFO (specification, section Floorplan), so keep the DFE and
receiver buses short and straight to those spans.

Power
-----

The supply pins are the block's own M7 straps. Each net has 24 vertical
straps, 0.544 um wide at a 10.8 um pitch, running from y = 2.151 to
66.969 um. Each ``VSS`` strap lies 0.64 um west of a ``VDD`` strap, centre to
centre.

=======  =======  =====================  =======================
Net      Straps   First and last x (um)  Layer
=======  =======  =====================  =======================
``VDD``  24       3.800 to 252.200       M7
``VSS``  24       3.160 to 251.560       M7
=======  =======  =====================  =======================

The grid inside the block is:

=====  ===========  =============  ==========  ===========
Layer  Width (um)   Spacing (um)   Pitch (um)  Offset (um)
=====  ===========  =============  ==========  ===========
M1     0.018                       cell rows
M2     0.018                       cell rows
M5     0.12         0.072          5.4         0.3
M6     0.288        0.096          5.4         0.513
M7     0.544        0.096          10.8        1.0
=====  ===========  =============  ==========  ===========

The macros' M4 supply pins are joined from the M5 straps above them. You
connect the block by dropping vias from your M8 grid onto every M7 strap of
both nets. The static IR drop was judged with the supply fed at these pins
on their top layer, so a strap that you leave unconnected is not covered by
the figure below.

The limit is a static drop of 3% on each rail in both grades
(specification, section Budgets). It is judged at the workload's power at
TT, with a fixed power added to each macro instance that scales with the
clock:

========================  ===========  =====  ==============  ==============
Macro                     Ports        Count  Each, 1.0 GHz   Each, 1.1 GHz
========================  ===========  =====  ==============  ==============
``fakeregfile_128x64``    two          4      3 mW            3.3 mW
``fakeram7_128x64``       one          3      2 mW            2.2 mW
``fakeregfile_32x46``     FIFO         1      1 mW            1.1 mW
========================  ===========  =====  ==============  ==============

R21 judged release 1.0 with the 1.0 GHz powers:

============================  ====================
Figure                        R21, release 1.0
============================  ====================
Power, workload at TT         68.8 mW
Static IR drop, worse rail    2.83% (19.8 mV)
============================  ====================

If your memory models give other powers, the drop must be judged again.

Routing over the block
----------------------

Inside the block signals are routed on M2 to M7 and clocks on M4 to M7. The
abstract obstructs M1 to M7 over the whole outline, so you must not route
anything on those layers inside it, and you reach the pins only from outside
the outline. M8 and above are free over the block for your signals and
your supply grid.

Clocks
------

Each functional clock enters on its west pin and reaches its domain through a
clock mux, which passes ``scan_clk`` instead in scan mode. The constraints take
every clock at a 50% duty cycle. You run the block in one of two grades, and
the uncertainties are the same in both:

==============  ==========  ==========  =============  ===========  ===========
Clock           Period,     Period,     Relation       Setup        Hold
                1.0 GHz     1.1 GHz                    uncertainty  uncertainty
==============  ==========  ==========  =============  ===========  ===========
``clk_core``    1.0 ns      0.909 ns    reference      30 ps        8 ps
``clk_cfg``     2.0 ns      1.818 ns    2:1 with       60 ps        8 ps
                                        ``clk_core``
``clk_obs``     2.0 ns      1.818 ns    asynchronous   60 ps        8 ps
``scan_clk``    10 ns       10 ns       scan only      60 ps        8 ps
==============  ==========  ==========  =============  ===========  ===========

The layout is closed against the 1.1 GHz grade and signed off in both.

The grade also sets the loop delay that the aligner can cover, because the
alignment delay (``ALIGN_DELAY``) counts samples and is clamped to 16
through 1,000. The loop runs from the edge at which the input register
captures a sample, through the chain, your DAC, the loopback and the
observation receiver, to the edge at which the aligner registers the
observation word of that sample (specification, section Alignment). Its
delay must lie within the range of your grade:

==========  ==============================
Grade       Loop delay
==========  ==============================
1.0 GHz     16 to 1,000 ns
1.1 GHz     about 14.5 to 909 ns
==========  ==============================

Check a long loop against the 1.1 GHz figure in particular. A loop of 950 ns
aligns in the 1.0 GHz grade, but in the 1.1 GHz grade it needs 1,045
samples. 1,000 is the largest D, so every word is paired with a sample about 45 samples later than
the one that it observed.

You must guarantee the following at the pins:

* ``clk_cfg`` comes from the same source as ``clk_core``, divided by two,
  and its rising edges are aligned with rising edges of ``clk_core`` at the
  pins. The block times every path between the two as a real path of one
  core period, with no skew between the pins beyond the uncertainties above,
  so you must balance your two trees to the two pins.
* ``clk_obs`` needs no phase relation to the other clocks. Its only
  crossings are the FIFO's Gray pointers, its drop counter and the resets,
  each into a synchronizer. If ``clk_core`` stops or runs slower than
  ``clk_obs`` while the observation side runs, the FIFO fills, and samples
  are dropped and counted in ``OBS_DROPS`` (specification, section
  Observation FIFO). A stop or slowdown of ``clk_core`` while the
  observation side runs moves the pairing. Write ``ALIGN_DELAY`` again once
  ``clk_core`` runs at its rate, so that the origin is set again at the next
  marker.
* ``scan_clk`` is used only while ``scan_mode`` is 1.

The insertion delay below is the latency of the rising edge from the pin to
each register clock pin, with the extracted routes, without OCV derates, and
with the ``BUFx4_ASAP7_75t_R`` driver that the constraints put on every
input. Macro clock pins are listed apart. Every figure is from the project's
clock-tree check (``make checks``) on R21's final database (release 1.0),
one corner in each session. The timing models carry the latency with the
block's OCV derates and without the port driver, so their range is wider
than this table.

============  ================  ==============  ==============  ==============
Clock         Sinks             SS (ps)         TT (ps)         FF (ps)
============  ================  ==============  ==============  ==============
``clk_core``  registers         284.4 to 313.2  225.2 to 250.9  193.8 to 218.7
``clk_core``  macro clock pins  up to 321.3     up to 257.3     up to 223.7
``clk_cfg``   registers         291.3 to 295.8  217.3 to 221.2  176.5 to 180.0
``clk_obs``   registers         278.5 to 293.8  207.4 to 221.5  170.1 to 184.0
``clk_obs``   FIFO write clock  292.5           219.1           180.5
``scan_clk``  registers         300.5 to 334.9  223.8 to 267.2  183.4 to 231.8
``scan_clk``  macro clock pins  up to 343.1     up to 273.6     up to 236.8
============  ================  ==============  ==============  ==============

Note that ``clk_cfg`` is delayed to meet the mean of ``clk_core`` at SS
only. On release 1.0, at FF its latest register was clocked 13.8 ps before
the earliest ``clk_core`` register, and the block's own timing at FF covered
that.

Resets
------

Each domain has its own active-low reset (``rst_core_n``, ``rst_cfg_n`` and
``rst_obs_n``), asynchronous at its pin. A pin's fall reaches the registers
of its domain just after the second rising edge of the domain's clock, so
they are first held at the third edge. Its rise is taken just after the
fourth rising edge, so they run again from the fifth (specification, section
Resets). Because the reset is applied by flops on the domain's clock, the
pin has no effect while that clock is stopped. Keep the clock running while
the pin is low, for at least three rising edges.

Each reset alone does the following (the full list is in the specification,
section Resets):

==============  ==============================================================
Reset           Effect
==============  ==============================================================
``rst_core_n``  Clears the taps, the FIR history, the aligner and the tap
                store controller, empties the FIFO on both sides and returns
                ``BAND`` to 0. It also clears the stored sets' valid flags, so
                every stored set restores and reads as zero afterwards. The
                registers keep their values. The AXI ready outputs stay low
                while it lasts.
``rst_cfg_n``   Returns every register to its default, which turns correction
                and adaptation off, and drops any AXI transfer in progress. The
                taps, the stored sets, ``BAND`` and the valid flags are kept.
``rst_obs_n``   Restarts the observation count, empties the FIFO and clears
                the origin. Words are discarded until the first frame marker.
                ``clk_core`` must run at the grade's frequency from the fall
                of ``rst_obs_n`` until the observation domain runs again,
                because the FIFO's read side is emptied on ``clk_core``.
==============  ==============================================================

The specification sets no order between the three. At power-up you hold
all three low with all clocks running and release them in any order. The
AXI port accepts a transfer only once both the configuration and the core
domains are out of reset, and its ready outputs are low until then
(interface, section AXI4-Lite). A transfer accepted in the ``clk_cfg``
cycle in which a core reset begins is not carried out and ends with
``SLVERR``.

A core reset alone loses every trained tap set, because it clears the valid
flags. If you need the sets across a core reset, read them out through the
stored window first and write them back afterwards.

Outputs that are not specified
------------------------------

In normal operation ``dac_i`` and ``dac_q`` carry the corrected sample 10 core
cycles after it entered, and ``dac_valid`` is ``tx_valid`` delayed by the same
10 cycles. There are three windows in which the values on ``dac_i`` and
``dac_q`` are not specified:

======================  ===============================================  ==========================
Event                   Window                                           Source
======================  ===============================================  ==========================
Core reset              during the reset and for the 10 cycles after     specification, Output
                        it, with ``dac_valid`` low
``CTRL.CORR_EN`` rises  the first 16 outputs after the rise, from stale  specification, Output
                        FIR history
NCO word changed        the rotated bases of the samples that enter      specification, NCOs
                        until the new word takes effect, at most 64
                        core cycles after the write, and every output
                        built from them
======================  ===============================================  ==========================

You avoid them as follows:

* After a core reset, nothing is needed, as long as your DAC interface
  qualifies the data with ``dac_valid``.
* ``dac_valid`` does not mark the other two windows, since it only follows
  ``tx_valid``. Make both changes while the DFE holds ``tx_valid`` low, so
  that the outputs of the window leave with ``dac_valid`` low. Hold it low
  from 10 core cycles before the write, so that no valid sample is in the
  chain, until 16 core cycles after the write response for ``CTRL``, or
  until 64 + ``TAPS`` - 1 core cycles after the write response for an NCO
  word (65 at ``TAPS`` = 2), because each FIR output also depends on the
  ``TAPS`` - 1 samples before it. The write response comes once the write
  has taken effect (interface, section AXI4-Lite).
* If the DFE cannot pause, you discard the DAC output instead, from the
  write until the same number of cycles plus the chain latency of 10 after
  the response.
* If correction and adaptation were both off before ``CORR_EN`` rises, the
  NCOs were idle and restart, so the NCO window applies as well.

In practice you write the NCO words and then ``CTRL`` before the DFE starts to
send. A change of the live taps (an LMS update, an AXI write or a restore of
a set) reaches the FIR within 4 core cycles, so the sample at which it shows
is known only to within those cycles.

Port timing
-----------

The block is signed off with the budgets below at its ports. They are the
delays of your logic, so they keep their values in ps in both grades. The
constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every
output with 10 fF. OCV is 5% on cells and nets and 10% on the macros, whose
Liberty has a typical view only. A delay counts from the mean arrival of the
clock at the block's registers (the register nearest the mean is the
reference pin), not from the clock pin. An input delay is the time that your
logic takes to bring the signal to the pin after that edge, and an output
delay is the time that your logic needs after the pin before the next edge.

=========================================  =====  ========  =========  ==========
Ports                                      Mode   Clock     Input max  Output max
                                                            (ps)       (ps)
=========================================  =====  ========  =========  ==========
``tx_valid``, ``tx_i``, ``tx_q``           func   clk_core  400
``dac_valid``, ``dac_i``, ``dac_q``        func   clk_core             500
``obs_*``                                  func   clk_obs   800
``axi_*``                                  func   clk_cfg   1,100      1,100
``scan_in``, ``scan_out``                  func   clk_core  400        500
``scan_in``, ``scan_en``, ``scan_out``     shift  scan_clk  4,000      4,000
``tx_*``, ``obs_*``, ``axi_*``, ``dac_*``  shift  scan_clk  4,000      4,000
=========================================  =====  ========  =========  ==========

Every minimum input and output delay is 0 ps, so your logic must not change
an input before the clock edge reaches the block's registers, and it must
not need an output to hold after that edge. In functional mode ``scan_in``
reaches only the SI pins of the chains' first flops, and ``scan_out`` shows
the last ``clk_core`` flop of its chain, which nothing samples. ``scan_mode``
is static in both modes.

On the timing models the budgets are already in the arcs, and the port SDC of
each mode adds only the clocks, the mode and the reset-pin exception. For
flat timing on the netlist and its parasitics, the flat SDC of the
functional mode carries the exceptions below and that of the shift mode the
first of them. You keep them in your own constraints:

=====================================================  ======================================
Paths                                                  Constraint
=====================================================  ======================================
From ``rst_core_n``, ``rst_cfg_n`` and ``rst_obs_n``   max delay of one core period, no hold
                                                       check
``clk_obs`` into the FIFO write pointer and drop       max delay of one core period without
counter synchronizers                                  clock latency, no hold check
``clk_core`` into the FIFO read pointer synchronizer   max delay of one core period without
                                                       clock latency, no hold check
Reset crossings between the FIFO's two sides           max delay of one core period without
                                                       clock latency, no hold check
=====================================================  ======================================

One core period is 1,000 ps in the 1.0 GHz grade and 909 ps in the 1.1 GHz
grade.

Margins for flat timing
-----------------------

If you time the block flat in your own STA, you read the same paths that the
block was signed off on, with your own clock arrival at its pins. The slacks
below are those of release 1.0's layout at 1.0 GHz. The current layout will
have its own, in both grades.

================================  ===================  ================
Item                              Value                Source
================================  ===================  ================
Hold uncertainty in the block     8 ps                 constraints
Hold repair target above that     8 ps                 flow
Worst hold slack, FF, func        +6.0 ps              R21, release 1.0
Worst hold slack, TT              +12.3 ps func and    R21, release 1.0
                                  shift
Worst setup slack, SS, func       +18.8 ps             R21, release 1.0
Worst setup slack, SS, shift      +3,052 ps            R21, release 1.0
Worst recovery slack, SS, shift   +1,204 ps            R21, release 1.0
================================  ===================  ================

The flow repairs hold to 8 ps above the uncertainty, because its fast corner
read 6 ps better than sign-off's on earlier blocks. If your flat
timing uses more than 15 ps of hold uncertainty in total, or larger early
derates than the block's, expect hold misses inside the block. On release
1.0 setup had little slack at SS, and the block's worst path was the LMS
accumulate (run record Closure from an empty folder, section The LMS
accumulate), so any setup uncertainty added to ``clk_core`` beyond the
block's showed first as a miss there.

Scan
----

Every register except the asynchronous stages of the reset synchronizers is
an ``SDFHx*`` scan flop on one of twelve chains, from ``scan_in[k]`` to
``scan_out[k]`` (specification, section Modes).

============  =============  ===========  ======================================
Mode          ``scan_mode``  ``scan_en``  Behaviour
============  =============  ===========  ======================================
Functional    0              0            functional clocks, resets act
Shift         1              1            every domain on ``scan_clk``, every
                                          clock gate open, SI selected
Capture       1              0            every domain runs its function on
                                          ``scan_clk``
============  =============  ===========  ======================================

The SDFH flop has only a QN output and stores the inverse of SI, so every
flop inverts the shifted data, and a chain with an odd number of flops
delivers its data inverted at ``scan_out``. A chain that changes clock
domain has a ``DLLx1_ASAP7_75t_L`` lockup latch at each change, transparent
while its clock is low and clocked by the flop ahead of it. The latches add
no shift cycle and no inversion. Inside a chain the domains come in the
order ``clk_cfg``, ``clk_obs``, ``clk_core``, and every chain ends on a
``clk_core`` flop.

=====  =====  =======  ============  =============================================
Chain  Flops  Latches  At scan_out   Domain changes
=====  =====  =======  ============  =============================================
0      454    2        as shifted    ``clk_cfg`` to ``clk_obs``, ``clk_obs`` to ``clk_core``
1      454    2        as shifted    ``clk_cfg`` to ``clk_obs``, ``clk_obs`` to ``clk_core``
2      454    1        as shifted    ``clk_cfg`` to ``clk_core``
3      454    0        as shifted    none
4      454    1        as shifted    ``clk_obs`` to ``clk_core``
5      454    0        as shifted    none
6      454    1        as shifted    ``clk_obs`` to ``clk_core``
7      453    1        inverted      ``clk_obs`` to ``clk_core``
8      453    0        inverted      none
9      453    0        inverted      none
10     453    0        inverted      none
11     453    0        inverted      none
=====  =====  =======  ============  =============================================

These are the chains of release 1.0, from R21's stitching report. Release
1.1's chains were longer (section Releases 1.0 and 1.1), and the current
layout is stitched anew. The chains are stitched after placement, so the RTL
has no chains and drives ``scan_out`` low. You must run scan patterns on the
netlist view.

A test runs as follows:

#. Set ``scan_mode`` to 1 and hold it there for the whole test. The reset
   pins then have no effect.
#. Set ``scan_en`` to 1 and shift as many ``scan_clk`` cycles as the longest
   chain has flops, at up to 100 MHz, to load every chain.
#. Set ``scan_en`` to 0 and pulse ``scan_clk`` to capture.
#. Set ``scan_en`` to 1 and shift out, loading the next pattern at the same
   time.

Sign-off timed the shift mode, with ``scan_en`` held at the flops, and the
functional mode. Capture has no sign-off mode of its own. The flow's repair
constraints leave ``scan_en`` free, so capture paths on ``scan_clk`` were
timed and repaired in the flow, but no capture slack is recorded for R21.

Hand-off views
--------------

``make views`` writes the views of the final database into the ``views``
folder of the build folder, and ``make handoff`` copies the abstract, the
timing models and the port SDCs into the ``handoff`` folder of the
repository, where they are committed. The views committed at present are
release 1.1's, which have one timing model for each mode and corner and the
port SDCs of the 1.0 GHz grade. They are replaced by the views below when
the current layout is built.

=================  ================================================  ===========================================  =========
View               File                                              Covers                                       Committed
=================  ================================================  ===========================================  =========
Abstract           ``ilvaite_hrc.lef``                               outline, pins, M1 to M7 obstruction          yes
Timing models      ``ilvaite_hrc_<mode>_<corner>_<early|late>.lib``  func and shift, each at SS, TT and FF,        yes
                                                                     early and late arcs
Port constraints   ``ilvaite_hrc_<grade>_<mode>.sdc``                clocks, mode and reset-pin exception of      yes
                                                                     each grade (1000, 1100), for timing on the
                                                                     models
Flat constraints   ``ilvaite_hrc_<grade>_<mode>_flat.sdc``           the block's constraints as read, for flat    no
                                                                     timing
Netlist            ``ilvaite_hrc.v``                                 every cell except fill and tap cells         no
Parasitics         ``ilvaite_hrc_<corner>.spef``                     one extraction, the same for every corner    no
Layout             ``ilvaite_hrc.gds``                               every cell, macros empty                     no
=================  ================================================  ===========================================  =========

You read the late model of a corner for setup and the early one for hold,
for example ``read_liberty -max ilvaite_hrc_func_SS_late.lib`` and
``read_liberty -min ilvaite_hrc_func_SS_early.lib`` in OpenSTA. Both carry
the block's own 5% OCV derates and no clock uncertainty, which you add at
the block's clock pins as at any register. Each model was written in a
session with only its corner loaded, with the port driving cell and the
output load taken out of the constraints. Its arcs are measured on the
routed block from an ideal edge at each port, with the derates in:

* The late model gives each output the arrival of its latest path and each
  input its setup constraint. The early model gives each output the arrival
  of its earliest path. Both give each input its hold constraint.
* An output's table holds the measured arrival at its first load, and the
  part that grows with the load is derated like the output stage (5% more
  in the late model, 5% less in the early one).
* The clock ports' tree paths are derated, the minimum by 5% less and the
  maximum by 5% more.

So neither model is optimistic against flat timing of the block with the
sign-off derates. ``make views_arcs`` compares one port of each group at
10 fF, in every mode at SS and FF, and fails on any arc that is more than
0.5 ps optimistic. Input setup and hold are given for an ideal edge at the
pin and do not change with the driving slew. ``VDD`` and ``VSS`` are power
and ground pins in the models. The kit has one set of extraction rules, so
the three parasitics files are one extraction. The fakeram and fakeregfile
macros ship no layout in the kit, so their cells in the GDS are empty, and
you merge the memory layouts at the top.

Release 1.x's models carried no OCV derate and gave each output only its
latest path, so hold at the top on an output read 8.5 to 21.4 ps better on
R18's models than in flat timing. Time a top flat before you rely on those
models' hold.

Releases 1.0 and 1.1
--------------------

Release 1.0 is the first layout of the block and has no ``CLIPS`` register,
so its address 0x040 answers ``SLVERR``. Release 1.1 has the function of the
current design. It was made by adding the ``CLIPS`` logic to the routed
database of release 1.0, so its outline, pins, power grid, port budgets and
every cell of release 1.0 stayed where they were. The current layout is
placed and routed anew, and the figures in this section describe those two
releases only.

=========================  ==============================  ==============================
Item                       Release 1.0 (R21)               Release 1.1 (R25)
=========================  ==============================  ==============================
Address 0x040              ``SLVERR``                      ``CLIPS``, read clears it
Scan chains                seven of 454 flops, five of     eleven of 455 flops, one of
                           453                             456
=========================  ==============================  ==============================

On release 1.1, chain 4 held 456 flops and every other chain 455, from
R25's netlist report. A 455-flop chain delivered its data inverted at
``scan_out`` and the 456-flop chain as shifted. Each chain kept its lockup
latches and its domain changes. The added flops sat in the part of a chain
that belongs to their own clock: ``regs.read_kind[1]`` in the ``clk_cfg``
part of chain 1, and the count and its saturation flag in the ``clk_core``
parts.

The added flops hung on leaves of release 1.0's trees, so the clock trees of
release 1.1 were those of release 1.0 with a few more loads. The insertion
delay below was measured as in section Clocks, by the project's clock-tree
check on R25's final database of release 1.1.

============  ================  ==============  ==============  ==============
Clock         Sinks             SS (ps)         TT (ps)         FF (ps)
============  ================  ==============  ==============  ==============
``clk_core``  registers         287.3 to 316.3  227.5 to 253.5  195.9 to 221.7
``clk_core``  macro clock pins  up to 324.5     up to 260.0     up to 226.1
``clk_cfg``   registers         290.1 to 295.4  216.7 to 221.1  175.8 to 179.9
``clk_obs``   registers         278.7 to 293.5  207.6 to 221.3  170.3 to 183.8
``clk_obs``   FIFO write clock  292.2           218.9           180.3
``scan_clk``  registers         300.7 to 338.0  224.1 to 269.8  183.6 to 234.8
``scan_clk``  macro clock pins  up to 346.3     up to 276.2     up to 239.2
============  ================  ==============  ==============  ==============

The ``clk_core`` registers of release 1.1 were clocked about 3 ps later than
those of release 1.0 at every corner, and ``clk_core`` had 5,051 registers
against 5,034.

The margins for flat timing of the two releases, from the sign-off of R21
and R25 at 1.0 GHz, are compared below. Note that the hold margin at FF of
release 1.1 was 4 to 5 ps smaller than that of release 1.0, on the path from
``align.align_delay[6]`` to ``align.delay[6]`` in both modes.

================================  ===================  ==================
Item                              Release 1.0 (R21)    Release 1.1 (R25)
================================  ===================  ==================
Worst hold slack, FF, func        +6.0 ps              +1.9 ps
Worst hold slack, FF, shift       +7.9 ps              +2.8 ps
Worst hold slack, TT              +12.3 ps             +12.4 ps
Worst setup slack, SS, func       +18.8 ps             +20.8 ps
Worst setup slack, SS, shift      +3,052 ps            +3,047 ps
Worst recovery slack, SS, shift   +1,204 ps            +1,204 ps
================================  ===================  ==================
