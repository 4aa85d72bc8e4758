Ilvaite-HRC specification
=========================

Ilvaite-HRC removes the harmonic residue from one transmit chain. The third
and fifth harmonics of the LO fold part of the transmitted signal back into
band, and the block subtracts an estimate of that residue from each sample
before it leaves for the DAC. The estimate comes from three widely-linear
FIRs, one on the conjugate of the input and one on each of two copies of the
input rotated by programmable NCOs. A sign-data LMS trains every tap from the
loopback observation minus the time-aligned input, and trained tap sets for
64 band and LO settings are kept in on-chip memory.

The block takes one complex sample per ``clk_core`` cycle and accepts one
observation word per ``clk_obs`` cycle. It is signed off in two clock grades
(section Clocking), and it carries 1.0 GSa/s in the 1.0 GHz grade and
1.1 GSa/s in the 1.1 GHz grade. It is one flat level,
``ilvaite_hrc``, in ASAP7. The ports and registers are listed in the
interface description.

Units
-----

=================  ==============================  ===========  ===========================================
Unit               Module                          Clock        Contents
=================  ==============================  ===========  ===========================================
Register file      ``hrc_regs``                    clk_cfg      AXI4-Lite slave and every register
Basis generator    ``hrc_basis``, ``hrc_nco``      clk_core     input register, rounding, conjugate, two
                                                                NCOs and rotators
FIR                ``hrc_wlfir`` (three)           clk_core     ``2*TAPS`` complex taps per basis
Output stage       ``hrc_residue``                 clk_core     residue sum, delay line, subtraction
Reference line     ``hrc_refline``                 clk_core     four two-port banks, 1,024 samples
Observation FIFO   ``hrc_obs_fifo``                clk_obs,     32-word two-clock FIFO with Gray pointers
                                                   clk_core
Aligner            ``hrc_align``                   clk_core     pairs observation words with references
LMS                ``hrc_lms``                     clk_core     error, update terms, 24-bit accumulators
Tap store          ``hrc_tapstore``                clk_core     save, restore and AXI access to 64 sets
=================  ==============================  ===========  ===========================================

``TAPS``, a parameter of the top, is the number of taps in each FIR branch.
It is 1, 2 or 3, and the value built is given in the README.

Number formats
--------------

Every value is two's complement. A value saturated to plus or minus 511 is
clamped to the range -511 to 511, so that negation can never overflow.

========================  =====  ===============================================
Signal                    Bits   Meaning
========================  =====  ===============================================
``tx_i``, ``tx_q``        12     input sample, full scale 2,048
x10                       10     input rounded to the basis scale
basis                     10     I and Q of each basis, plus or minus 511
sine, cosine              10     NCO outputs, 511 stands for 1.0
tap                       10     bits 23 to 14 of a tap accumulator
accumulator               24     one tap component, LSB 2\ :sup:`-14` of a tap LSB
``obs_i``, ``obs_q``      14     observation, four times the input scale
error                     16     observation minus four times the reference
``dac_i``, ``dac_q``      12     corrected sample, -2,048 to 2,047
========================  =====  ===============================================

Sample path
-----------

Let n be the index of an input sample. Sample 0 is the one on the input pins
at the first rising edge of ``clk_core`` at which the core domain is out of
reset, which is the fifth rising edge after ``rst_core_n`` rises. The index
then advances by one every core cycle, whether ``tx_valid`` is high or not.

Input and rounding
~~~~~~~~~~~~~~~~~~

An input with ``tx_valid`` low is taken as zero. The 12-bit input x12 is
rounded to 10 bits by adding 2 and shifting right by two places (arithmetic),
and the result is saturated to plus or minus 511::

    x10 = sat511((x12 + 2) >>> 2)

Bases
~~~~~

Three bases are formed from x10.

* Basis 0 is the conjugate, (x10.I, -x10.Q).
* Basis 1 is x10 rotated by the third-harmonic NCO.
* Basis 2 is x10 rotated by the fifth-harmonic NCO.

A rotation by sine s and cosine c is::

    b.I = sat511((x.I*c - x.Q*s + 256) >>> 9)
    b.Q = sat511((x.I*s + x.Q*c + 256) >>> 9)

NCOs
~~~~

Each NCO has a 32-bit word W (``NCO3_WORD`` and ``NCO5_WORD``). The phase
applied to sample n is::

    phase(n) = (W * n) mod 2**32

so a frequency always returns to the same phase, whatever words were used in
between. The phase origin is sample 0 after each core reset. A changed word,
or an NCO that was idle, takes effect at some sample within 64 core cycles of
the register write (the phase is reloaded with the product above, computed
serially). The rotated bases of the samples in between are unspecified.

The phase index p is the top 10 bits of the phase. The tables hold the
quarter wave with a half-step offset, so that every value is exact by
symmetry::

    T[a]  = round(511 * sin(2*pi*(a + 0.5)/1024))     a = 0 .. 255
    sin(p) = +T[a], +T[255-a], -T[a], -T[255-a]      for quadrant p[9:8] = 0, 1, 2, 3
                                                      with a = p[7:0]
    cos(p) = sin((p + 256) mod 1024)

``round`` rounds half away from zero. The largest entry is 511.

FIR
~~~

Each basis k has ``TAPS`` direct taps h[k][t] and ``TAPS`` conjugate taps
g[k][t], each a complex 10-bit value. Its output for sample n is::

    y[k](n) = sum over t of  h[k][t] * b[k](n-t)  +  g[k][t] * conj(b[k](n-t))

with complex products at full precision. Basis samples from before the last
core reset are zero. The residue is the sum of the three outputs, brought to
the 12-bit sample scale::

    S    = y[0] + y[1] + y[2]               (real and imaginary parts apart)
    r12  = (S + 256) >>> 9

A tap of 256 is therefore a gain of one eighth from the basis to the output
at 10-bit scale.

Output
~~~~~~

When correction is enabled (``CTRL.CORR_EN``), each component of the output
is::

    dac = clamp(x12 - r12, -2048, 2047)

where x12 is the input as it entered (zero when ``tx_valid`` was low). When
correction is disabled, ``dac`` equals x12. ``dac_valid`` is ``tx_valid``
delayed by the chain latency, and ``dac_i`` and ``dac_q`` are driven with the
value above in every cycle, valid or not.

``dac_valid`` is low from just after the third rising edge of ``clk_core``
after ``rst_core_n`` falls until 10 cycles after the reset. The values on
``dac_i`` and ``dac_q`` are not specified during the reset and for the 10
cycles after it.

When ``CORR_EN`` goes from 0 to 1, the first 16 outputs that follow may be
computed from stale basis history, because the FIR clock gates were closed.
They are not specified.

Saturation count
~~~~~~~~~~~~~~~~

The ``CLIPS`` register counts the valid output samples that the output stage
saturated. A sample is counted when ``dac_valid`` is high and correction
clamped its I or Q value, that is, when x12 - r12 of either component lies
outside -2048 to 2047. An output with correction disabled is never clamped,
so it is never counted. ``CLIPS`` holds a 16-bit count of such samples in
the core domain. It stops at 65,535, and later saturations are lost until
the count is read. A core reset clears it, and a configuration reset leaves
it unchanged.

A read of ``CLIPS`` takes the count and clears it at one ``clk_core`` edge,
the take edge. When the register file has no other access waiting or
running, the take edge is the seventh rising edge of ``clk_core`` after the
``clk_cfg`` edge at which ``axi_arvalid`` and ``axi_arready`` are both high.
Otherwise the read waits in arrival order behind the access that is ahead
of it, as a read of either window does, and its take edge comes later.
A write response that waits for ``axi_bready`` does not delay it.
A read returns every counted sample that the DAC interface
took at an edge before its take edge. A sample that the DAC interface takes
at the take edge, or later, belongs to the next read, so no sample is lost
or counted twice. The count after the take edge is therefore 1 when the
sample taken at that edge was saturated, and 0 otherwise.

The 16 outputs that follow a rise of ``CORR_EN`` are not specified, so
whether they are counted is not specified either. A host that needs an
exact count reads ``CLIPS`` once after those outputs and discards the value.

Latency
~~~~~~~

The chain latency is exactly 10 core cycles. A sample on the input pins at
rising edge e is on the output pins from just after edge e + 9, and the DAC
interface samples it at edge e + 10. The pipeline is:

====  ===========================================================
Edge  Sample path
====  ===========================================================
1     input register at the north pins
2     rounding to 10 bits and saturation
3     rotation products in carry-save form, conjugate basis
4     rotated bases added, rounded and saturated, registered where
      the bases leave the basis zone
5     FIR input registers in the FIR zone, bases Booth-coded
6     tap products in carry-save form, one sum for each tap
7     sum across the taps in carry-save form
8     FIR outputs added
9     sum across the bases, residue rounded to the 12-bit scale
10    delayed input minus residue, saturated, output register
====  ===========================================================

Adaptation
----------

Reference line
~~~~~~~~~~~~~~

While adaptation is enabled, every input sample is written to the reference
line as a 32-bit reference word:

=======  ========================================================
Bits     Field
=======  ========================================================
11:0     x12.I (zero when ``tx_valid`` was low)
23:12    x12.Q
24, 25   sign bits of basis 0, I then Q
26, 27   sign bits of basis 1
28, 29   sign bits of basis 2
30       ``tx_valid``
31       zero mark: x10 is zero in both parts
=======  ========================================================

A sign bit is the top bit of the 10-bit basis value, so a zero basis counts as
positive. Sample n is kept in bank floor(n/2) mod 4, word floor(n/8) mod 128,
half n mod 2 (the lower half holds the even sample). Two samples are written
together into one bank every two cycles. While adaptation is disabled the
writer is stopped and nothing is written.

Observation FIFO
~~~~~~~~~~~~~~~~

A 17-bit count in the ``clk_obs`` domain starts at 0 when the observation
reset ends and advances by one on every ``clk_obs`` cycle, valid or not,
modulo 2\ :sup:`17`. It is never restarted by a frame marker. Each valid
observation sample is written to the FIFO as one 46-bit word:

=======  ==================================================
Bits     Field
=======  ==================================================
13:0     ``obs_i``
27:14    ``obs_q``
44:28    count of the cycle at which the sample was taken
45       ``obs_frame``
=======  ==================================================

A marker counts only on a valid sample. When the FIFO is full, the sample is
dropped and ``OBS_DROPS`` is incremented. The core side reads one word per
core cycle whenever the FIFO is not empty, and a core reset holds the write
side too, so the FIFO fills only when ``clk_core`` stops or runs slower than
``clk_obs`` while the observation side runs. ``OBS_WORDS`` counts every word
read.

Alignment
~~~~~~~~~

Each word is paired with one reference sample. Let W be the index of the
sample that the input register captures at the edge at which the aligner
registers the word, and D the alignment delay (``ALIGN_DELAY``, clamped to
16 through 1,000 when written). The aligner keeps an origin O, which is a
sample index, and the count C of the last marker it accepted.

* Setting. When no origin is set, words without a marker are discarded. The
  first marker word that arrives while setting is allowed sets O = W - D and
  C = its count.
* Prediction. At every later marker with count c, the predicted origin is
  P = O + 2*((c - C) mod 2**17), and the sampled origin is W - D. The origin
  becomes P, and C becomes c.
* Tracking. When the sampled origin has been above P at four markers in a
  row, the origin becomes P + 1 instead, and likewise P - 1 below. The run is
  then cleared and ``ORIGIN_STEPS`` is incremented (modulo 2\ :sup:`16`). A
  marker at which the sampled origin equals P clears the run, and one on the
  other side starts a new run of one in its own direction.
* Pairing. A word with count c is paired with sample
  m = O + 2*((c - C) mod 2**17), after any update of O and C by that word.

The count runs freely, so a gap in ``obs_valid`` does not move the pairing
of later words. A stop or slowdown of ``clk_core`` while the observation side
runs moves the pairing. Write ``ALIGN_DELAY`` again once ``clk_core`` runs at
its rate, so that the origin is set again at the next marker. Frame markers must come less than
2\ :sup:`17` observation cycles apart, because the difference of counts is
taken modulo 2\ :sup:`17`. Words further from the last marker are paired
with the wrong samples. The origin is cleared, and set
again at the next marker, when adaptation is enabled, when ``ALIGN_DELAY`` is
written, and after a core or an observation reset. While ``CTRL.ADAPT_EN`` is low the origin is held
clear.

A marker word sets the origin only when its W is large enough that no word
is paired with a sample from before the core reset or the rise of
``CTRL.ADAPT_EN``. Let T be D + ``TAPS`` + 15, rounded up to an even number.
After a core reset, with W counted from sample 0, W must be at least T + 5.
After ``CTRL.ADAPT_EN`` rises, with W counted from the first sample that
enters after the rise, W must be at least T + 2 when that sample's index n
is odd and T + 3 when it is even. Where both apply, both bounds hold. ``ORIGIN_STEPS`` returns to zero whenever the origin is set.

The cycle at which a word leaves the FIFO is known only to within one core
cycle, because the pointers cross through synchronizers. A host finds D by
reading ``ORIGIN`` once, and moves it by the difference.

D is counted in samples, so the loop delay that it covers depends on the
grade. That delay runs from the edge at which the input register captures a
sample to the edge at which the aligner registers the observation word of
that sample, and it must lie within the following range:

==========  ==============================
Grade       Loop delay
==========  ==============================
1.0 GHz     16 to 1,000 ns
1.1 GHz     about 14.5 to 909 ns
==========  ==============================

A loop outside this range cannot be aligned. A loop of 950 ns, for example,
aligns in the 1.0 GHz grade, but in the 1.1 GHz grade it needs a delay of
1,045 samples. 1,000 is the largest D, so every word is then paired with a sample
about 45 samples later than the one that it observed.

LMS update
~~~~~~~~~~

A word paired with sample m gives the error::

    e.I = obs.I - 4 * x12.I(m)
    e.Q = obs.Q - 4 * x12.Q(m)
    A   = (e.I + e.Q) << MU
    B   = (e.I - e.Q) << MU

where ``MU`` is 0 to 7. For each basis k and tap t, the reference word of
sample u = m - t gives the signs sI and sQ of basis k, where a sign bit of 0
stands for +1. The four accumulators of that tap are moved by:

==========  =========  =========  =========  =========
sI, sQ      h.I        h.Q        g.I        g.Q
==========  =========  =========  =========  =========
+1, +1      +A         -B         +B         +A
+1, -1      +B         +A         +A         -B
-1, +1      -B         -A         -A         +B
-1, -1      -A         +B         -B         -A
==========  =========  =========  =========  =========

This is w = w + e * conj(csgn(u)) for each tap w on its own input u, where
the conjugate branch sees conj(b). Every sum saturates to the 24-bit range
(-2\ :sup:`23` to 2\ :sup:`23` - 1).

No update is made to the taps at position t when the reference word of
sample m - t carries the zero mark, so that silent or invalid input never
moves a tap. A word makes no update at all when:

* ``CTRL.ADAPT_EN`` is low, or no origin is set;
* m is below L + 16, where L is the index of the sample that the input
  register captures at the edge at which the taps of the last restore load;
* a save or a restore is in progress (an access to the stored window does
  not stop updates, because it never touches the live taps).

The adaptation latency is 5 core cycles, from the cycle in which the FIFO
read data is valid to the edge at which every tap accumulator that the word
updates has its new value:

====  ================================================
Edge  Adaptation path
====  ================================================
0     FIFO read data valid
1     word registered, reference index and bank addresses
2     reference banks sample the addresses
3     reference samples and basis signs registered
4     error and the four update terms registered
5     every tap accumulator updated
====  ================================================

Live taps
~~~~~~~~~

Component index c numbers the 12 * ``TAPS`` real components of the live taps
as::

    c = ((k*2 + j)*TAPS + t)*2 + part

with basis k (0 to 2), branch j (0 direct, 1 conjugate), tap t and part (0
for I, 1 for Q). The FIR sees bits 23 to 14 of each accumulator, over a tap
bus that is registered twice, so a change reaches the FIR within 4 core
cycles.

Tap store
~~~~~~~~~

The tap store holds 64 sets of 384 bits, set s in words 2s and 2s + 1 of each
of the three ``fakeram7_128x64`` macros. Bit b of a set is in macro
floor(b/128), word 2s + floor((b mod 128)/64), bit b mod 64. Component c is
kept in bits 16c + 15 to 16c as accumulator bits 23 to 8 when ``TAPS`` is 1
or 2, and in bits 10c + 9 to 10c as accumulator bits 23 to 14 when ``TAPS``
is 3. Unused bits are written as zero.

* Save of set s writes the live taps to the set and sets its valid flag.
* Restore of set s loads every accumulator from the set, with the lower
  accumulator bits zero. If the set's valid flag is clear, every accumulator
  is loaded with zero instead, because the memory holds arbitrary data after
  power-up.
* A write of ``BAND`` with a new value saves the live taps to the set of the
  old band, then restores the set of the new band.
* ``TAP_CMD`` starts a save (bit 0) or a restore (bit 1) of the set that
  ``BAND`` selects. With both bits set, the save is done first.

The valid flags and the current band are kept in the core domain. A core
reset clears the flags and returns the band to 0, and a configuration reset
leaves both, so the live taps always belong to the set that ``BAND`` reads. An AXI
write into the stored window of a set whose flag is clear first writes zero
to the whole set, then the written word, and then sets the flag, so the rest
of a partly written set reads as zero. An AXI read of a set whose flag is
clear returns zero.

Resets
------

Each domain has its own active-low reset. Its assertion is taken through a
reset synchronizer followed by two plain flip-flops, so the reset inside the
domain both starts and ends on a clock edge. It rises just after the second
rising edge of the domain's clock after the pin falls, so registers are first
held at the third, and it falls just after the fourth rising edge after the
pin rises, so registers run again from the fifth. While a domain is in reset
every clock gate in it is held open.

==============  ============================================================
Reset alone     Effect
==============  ============================================================
``rst_core_n``  Clears every tap accumulator, the valid flags, the basis
                and FIR history, the reference writer, the aligner and the
                tap store controller, and restarts n at 0. The FIFO is
                emptied and its write side restarts too. The AXI port holds
                ``axi_awready``, ``axi_wready`` and ``axi_arready`` low. An
                operation on the tap store is abandoned. After the reset the
                taps are zero, so the input leaves unchanged, and the
                registers of the configuration domain keep their values.
                ``BAND`` returns to 0. The ``CLIPS`` count returns to 0.
``rst_cfg_n``   Returns every register of the configuration domain to its
                default, which turns correction and adaptation off.
                Outstanding AXI transfers are dropped. A dropped transfer
                takes its whole effect or none. ``axi_bvalid`` and
                ``axi_rvalid`` are low. The taps, the tap store, ``BAND``,
                the valid flags and the ``CLIPS`` count are kept. A ``CLIPS``
                read that the reset cuts off after its take edge loses the
                count that it took.
``rst_obs_n``   Restarts the observation count. The FIFO is emptied on both
                sides, the origin is cleared, and words are discarded until
                the first marker after the reset. ``clk_core`` must run at
                the grade's frequency from the fall of ``rst_obs_n`` until
                the observation domain runs again, because the FIFO's read
                side is emptied on ``clk_core``.
==============  ============================================================

A port accepts no transfer while the logic behind it is in reset: the
observation input takes no sample while the observation domain is in reset,
and the AXI port accepts nothing while either the configuration or the core
domain is in reset. The input sample port has no handshake. While the core
domain is in reset ``dac_valid`` is low.

Modes
-----

In functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are
1. ``scan_mode`` alone makes the clock mux at each domain root select
``scan_clk`` and holds the reset synchronizers' outputs released, so with
``scan_en`` at 0 every domain runs its normal function on ``scan_clk``
(capture). ``scan_en`` holds every clock gate open through its test enable
and selects the scan input of every scan flip-flop. Every register except the reset synchronizers' asynchronous
stages is a scan flip-flop on one of twelve chains. ``scan_out`` is low until
the chains are stitched.

Floorplan
---------

The block is a strip with a 4:1 aspect ratio, long side east to west, between
the transmit DFE to the north and the observation receiver to the south. Its
size follows from the placed design at ``TAPS`` = 2:

===========================================  ================
Item                                         Value
===========================================  ================
Standard cells after placement repair        6,599 um\ :sup:`2`
Macros (4 + 1 + 3)                           2,309 um\ :sup:`2`
Utilization target (cells, taps, macros)     54%
Core, 4:1                                    259.2 x 64.8 um
Core margin on every side                    2.16 um
Die                                          263.52 x 69.12 um
===========================================  ================

The core was derived from the synthesized area plus the scan swap and 5% for
placement repair, at 54%, and rounded up to the row height (0.27 um) and to a
0.432 um step in x. It was then frozen. The first placement filled it to
53.6%.

The data flows west to east, and the zones follow it. A zone is given as a
share of the core width from the west edge:

==========  =======  ===========================================================
Zone        Share    Contents
==========  =======  ===========================================================
Control     0-8%     register file, reset synchronizers, clock muxes, scan ports
Tap store   8-34%    three ``fakeram7_128x64`` flush with the south edge, tap
                     store control above them
Adaptation  34-57%   four ``fakeregfile_128x64`` flush with the north edge, the
                     FIFO flush with the south edge under the observation pins,
                     aligner and LMS between them
Basis       57-66%   input registers under the DFE pins, NCOs and rotators
FIR         66-96%   the three FIRs, tap bus arriving from the west
Output      96-100%  residue sum, subtraction, output registers at the DAC pins
==========  =======  ===========================================================

Every signal pin of these macros lies on one vertical edge in M4, which faces
west in R0. The macros are placed MY, so that the pins face east toward the
logic that uses them, and each has its own channel of at least 5 um on that
edge for hold buffers, with a soft blockage at its mouth. The tap store row
needs 3 x (16.72 + 5) = 65.2 um, which is why its zone is 26% of the width
(67.4 um) and not the 25% first planned. The reference row needs
4 x (8.36 + 5) = 53.4 um of the 59.6 um adaptation zone.

=========  =====  =====  ========================================================
Pins       Edge   Layer  Place
=========  =====  =====  ========================================================
``tx_*``   north  M5     above the basis zone
``obs_*``  south  M5     below the FIFO
``dac_*``  east   M4     at mid-height
others     west   M4     AXI4-Lite, clocks, resets and scan
=========  =====  =====  ========================================================

Signals are routed on M1 to M7. The power grid has M1 and M2 rails, straps on
M5 and M6 at a 5.4 um pitch and on M7 at 10.8 um, and the supply pins on the
M7 straps. The macros' own M4 supply pins are joined from M5.

Clocking
--------

===============  ======================================================================
Clock            Source and loads
===============  ======================================================================
``clk_core``     transmit clock generator, west pin. Sample path, reference line,
                 aligner, LMS, tap store, the FIFO's read side and the core side of the
                 register file
``clk_cfg``      same source, 2:1 and edge-aligned at the ports, west pin. Register file
``clk_obs``      observation receiver, asynchronous, west pin. Observation input
                 registers and the FIFO's write side
``scan_clk``     tester, west pin. Every register in shift mode
===============  ======================================================================

The block is one layout, signed off in two grades, the 1.0 GHz grade of this
specification and a 1.1 GHz grade. The layout is closed against the 1.1 GHz
constraints. ``clk_cfg`` and ``clk_obs`` run at half the core rate in both
grades, because the register clock is divided from the core clock and the
observation receiver runs at half the sample rate. The clocks of the two
grades are:

===============  ===============  ===============  ===========  ===========
Clock            Period,          Period,          Setup        Hold
                 1.0 GHz grade    1.1 GHz grade    uncertainty  uncertainty
===============  ===============  ===============  ===========  ===========
``clk_core``     1.0 ns           0.909 ns         30 ps        8 ps
``clk_cfg``      2.0 ns           1.818 ns         60 ps        8 ps
``clk_obs``      2.0 ns           1.818 ns         60 ps        8 ps
``scan_clk``     10 ns            10 ns            60 ps        8 ps
===============  ===============  ===============  ===========  ===========

The bounds set to one core period and the macro powers assumed for the
static IR drop (Ilvaite-HRC integration, section Power) follow the grade as
well. The port budgets are the delays of the neighbouring blocks, so they
keep their values in ps in both grades. Every other limit is the same in
both. The figures of both grades are kept in
``constraints/ilvaite_hrc_grades.tcl``, which every SDC of the block sources.

Each domain root is a clock mux (``hrc_clock_mux``) that selects ``scan_clk``
in scan mode. ``clk_core`` and ``clk_cfg`` are timed together as synchronous
clocks, so every path between them is a real path of one core period. The only
crossings from ``clk_obs`` are the FIFO's Gray pointers, its drop counter and
the resets carried between the FIFO's sides, each into a two-stage
synchronizer and bounded at one core period.

Every domain is held to 80 ps of skew and 350 ps of insertion delay at SS. A
buffered spine from the west pin would reach the east end of the strip about
90 ps after the west end, so ``clk_core`` is planned as a one-dimensional
H-tree on M6 with equal wire from the root to every tap, a local tree under
each tap, and matching delay under the taps that have no clock gate (a gate
adds about 40 ps at SS). ``clk_cfg`` is delayed at its root to match the
balanced ``clk_core`` insertion, so that the 2:1 crossings see the same clock
at both ends.

The implemented trunk departs from this plan in its layer and rule. It keeps
the H-tree's points and equal wire to every tap, but it is routed as an
ordinary clock net on M4 to M7, at the default width (0.024 um on M4 and M5,
0.032 um on M6 and M7) and spacing, with no non-default rule. Three layouts
with the rule were tried:

* clocks on M4 to M7, double width and spacing on M5 to M7: the double tracks
  overflowed M6 in the 14 um gap between the FIFO and the first reference
  bank (run R1, and four overflows on R7's tree);
* clocks on M5 to M7, double width and spacing on M5 to M7: the first detailed
  route kept 97 violations after nine iterations, 108 of them rectangle-only
  violations at the trunk's jogs on M5 (run R9);
* clocks on M5 to M7, double width on M6 and double spacing on M5 to M7: the
  first detailed route was clean and the trees reached the registers about
  17 ps earlier, but the route after the balancing step kept 280 spacing
  violations on M1 and M2 at the delay buffers' clock pins through 64
  iterations (runs R11 and R13).

Without the rule the router spreads the trunk over M4 to M6. In run R18 its
623 um of wire ran 263 um on M6, 212 um on M4 and 93 um on M5, and every
domain still met the skew and insertion limits, macro clock pins included.

Budgets
-------

Every limit below applies in both grades.

=====================================  ==========  ==========================================
Item                                   Limit       Plan and margin
=====================================  ==========  ==========================================
Setup at SS, 0.63 V, 100 C             0 ps        uncertainty as in section Clocking, 5% OCV,
                                                   10% on the macros, whose Liberty is typical
                                                   only
Hold at SS, TT and FF, both modes      0 ps        hold buffers under 6% of standard-cell area
                                                   (limit 8%)
SLVT share of cells                    32%         LVT and RVT first, SLVT only in setup repair
Chain latency                          12 cycles   10, fixed
Adaptation latency                     7 cycles    5
Static IR drop                         3% a rail   2%
=====================================  ==========  ==========================================
