Ilvaite-HRC interface
=====================

This is what you see at the ports and in the registers of ``ilvaite_hrc``.
The behaviour behind the registers is described in the specification.

Ports
-----

The block is signed off in a 1.0 GHz grade and a 1.1 GHz grade, which differ
at the ports only in the clock frequencies (specification, section
Clocking). Where the table gives two frequencies, the first is that of the
1.0 GHz grade. The input samples arrive at one per ``clk_core`` cycle, which
is 1.0 GSa/s or 1.1 GSa/s.

=====================  =====  ====  ==========  ======  ============================================
Port                   Dir    Bits  Clock       Edge    Description
=====================  =====  ====  ==========  ======  ============================================
``clk_core``           in     1                 west    core clock, 1.0 GHz or 1.1 GHz
``clk_cfg``            in     1                 west    register clock, 500 MHz or 550 MHz,
                                                        edge-aligned 2:1 with ``clk_core``
``clk_obs``            in     1                 west    observation clock, 500 MHz or 550 MHz,
                                                        asynchronous
``scan_clk``           in     1                 west    scan shift clock, 100 MHz
``rst_core_n``         in     1     async       west    core reset, active low
``rst_cfg_n``          in     1     async       west    register reset, active low
``rst_obs_n``          in     1     async       west    observation reset, active low
``tx_valid``           in     1     clk_core    north   input sample valid
``tx_i``, ``tx_q``     in     12    clk_core    north   input sample
``dac_valid``          out    1     clk_core    east    output sample valid
``dac_i``, ``dac_q``   out    12    clk_core    east    corrected sample
``obs_valid``          in     1     clk_obs     south   observation sample valid
``obs_frame``          in     1     clk_obs     south   frame marker, read with ``obs_valid``
``obs_i``, ``obs_q``   in     14    clk_obs     south   observation sample
``axi_awaddr``         in     12    clk_cfg     west    write address
``axi_awvalid``        in     1     clk_cfg     west
``axi_awready``        out    1     clk_cfg     west
``axi_wdata``          in     32    clk_cfg     west    write data
``axi_wstrb``          in     4     clk_cfg     west    byte strobes
``axi_wvalid``         in     1     clk_cfg     west
``axi_wready``         out    1     clk_cfg     west
``axi_bresp``          out    2     clk_cfg     west    write response
``axi_bvalid``         out    1     clk_cfg     west
``axi_bready``         in     1     clk_cfg     west
``axi_araddr``         in     12    clk_cfg     west    read address
``axi_arvalid``        in     1     clk_cfg     west
``axi_arready``        out    1     clk_cfg     west
``axi_rdata``          out    32    clk_cfg     west    read data
``axi_rresp``          out    2     clk_cfg     west    read response
``axi_rvalid``         out    1     clk_cfg     west
``axi_rready``         in     1     clk_cfg     west
``scan_mode``          in     1     static      west    1 in shift mode
``scan_en``            in     1     scan_clk    west    scan enable
``scan_in``            in     12    scan_clk    west    chain inputs
``scan_out``           out    12    scan_clk    west    chain outputs
=====================  =====  ====  ==========  ======  ============================================

AXI4-Lite
---------

The slave handles one write and one read at a time. It raises ``axi_awready``
and ``axi_wready`` together, for one cycle, once both ``axi_awvalid`` and
``axi_wvalid`` are high and no write response is waiting. ``axi_arready``
rises for one cycle once ``axi_arvalid`` is high and no read response is
waiting. The response comes when the access has taken effect, which for the
live and stored tap windows and for ``BAND`` and ``TAP_CMD`` can take several
tens of core cycles.

Addresses are byte addresses of 32-bit words. The two low address bits are
ignored. The responses are:

* ``OKAY`` (0) for every access to a listed register. A write to a read-only
  register is ignored.
* ``SLVERR`` (2) for an address that is not listed, and for a write whose
  ``axi_wstrb`` is not 0xF. Such a write changes nothing, and such a read
  returns zero.

Bit 0 of ``axi_bresp`` and ``axi_rresp`` is low from the first
configuration reset on, also while
``axi_bvalid`` or ``axi_rvalid`` is low, because the slave gives neither
EXOKAY nor DECERR.

The ready outputs are low while the configuration domain or the core domain
is in reset. ``axi_bvalid`` and ``axi_rvalid`` are low while the
configuration domain is in reset. The ready outputs are registered, so a
transfer can still be accepted in the ``clk_cfg`` cycle in which a core
reset begins, that is, by the handshake at the ``clk_cfg`` edge that falls on
the third or fourth rising edge of ``clk_core`` after ``rst_core_n`` falls.
Such a transfer, and any that was waiting for the core domain
when the reset began, is not carried out. It completes with ``SLVERR``, and a
read returns zero.

Registers
---------

``TAPS`` below is the parameter of the top, and ``NC`` is 12 * ``TAPS``, the
number of live tap components. Bits that a register does not list read as
zero, and writing them has no effect.

==========  ================  ======  ===========  =============================================
Address     Name              Access  Reset        Description
==========  ================  ======  ===========  =============================================
0x000       ``ID``            RO      0x48524300   bits 7:0 hold ``TAPS``
                                      + TAPS
0x004       ``CTRL``          RW      0            bit 0 ``CORR_EN``, bit 1 ``ADAPT_EN``
0x008       ``STATUS``        RO                   bit 0 origin set, bit 1 tap store busy
0x00C       ``MU``            RW      0            bits 2:0, step size of the LMS
0x010       ``NCO3_WORD``     RW      0            third-harmonic NCO word
0x014       ``NCO5_WORD``     RW      0            fifth-harmonic NCO word
0x018       ``ALIGN_DELAY``   RW      16           bits 9:0, in samples; the value written there
                                                   is clamped to 16 through 1,000, and bits
                                                   31:10 are ignored
0x01C       ``BAND``          RW      0            bits 5:0, selected tap set; a new value
                                                   saves the old set and restores the new one;
                                                   held in the core domain, reset by the core
                                                   reset only
0x020       ``TAP_CMD``       WO      0            bit 0 save, bit 1 restore of set ``BAND``;
                                                   reads as zero
0x024       ``ORIGIN``        RO                   bits 9:0 origin mod 1,024 (zero while none
                                                   is set), bit 31 origin set
0x028       ``ORIGIN_STEPS``  RO                   bits 15:0, tracking steps since the origin
                                                   was last set, modulo 2\ :sup:`16`
0x02C       ``OBS_WORDS``     RO                   bits 31:0, observation words read from the
                                                   FIFO since the core reset, modulo
                                                   2\ :sup:`32`
0x030       ``OBS_DROPS``     RO                   bits 15:0, samples lost to a full FIFO since
                                                   the observation reset, modulo 2\ :sup:`16`
0x034       ``VALID_LO``      RO                   valid flags of sets 31 to 0
0x038       ``VALID_HI``      RO                   valid flags of sets 63 to 32
0x03C       ``STORE_SET``     RW      0            bits 5:0, set shown in the stored window
0x040       ``CLIPS``         RO      0            bits 15:0, saturated valid outputs since the
                                                   core reset or the last read, stopping at
                                                   65,535; a read clears it
0x100 +     ``LIVE[c]``       RW      0            accumulator of component c (c < NC),
4c                                                 bits 23:0, read sign-extended
0x200 +     ``STORED[w]``     RW                   bits 32w + 31 to 32w of set ``STORE_SET``,
4w                                                 w = 0 to 11
==========  ================  ======  ===========  =============================================

Reads of ``STATUS``, ``ORIGIN``, ``ORIGIN_STEPS``, ``OBS_WORDS``,
``OBS_DROPS``, ``VALID_LO`` and ``VALID_HI`` never wait. Each returns the
value at one core edge a few cycles after ``axi_arready``, so it can miss a
write accepted in the same cycle or one not yet answered. Reads of ``CLIPS``
and of the two windows reach the core domain in arrival order. An
observation reset shows in ``ORIGIN``, ``STATUS`` and ``OBS_DROPS`` at most 3
core cycles after the observation domain is first held, and
``ORIGIN_STEPS`` keeps its value until the origin is set again.

A read of ``CLIPS`` takes and clears the count at one core
edge. With no other access waiting or running, that is the seventh rising
edge of ``clk_core`` after the ``clk_cfg`` edge at which ``axi_arvalid`` and
``axi_arready`` are both high. The specification defines which read each
saturated sample belongs to.

Where requests meet
-------------------

=====================================  ==============================================================
Case                                   Outcome
=====================================  ==============================================================
AXI write and read of one address      Both are accepted. The write takes effect first and the read
accepted in the same cycle             returns the new value.
AXI write of ``LIVE[c]`` in the cycle  The AXI value is kept and that update is lost, for that
an LMS update moves component c        component alone.
Read of ``LIVE[c]`` during updates     The read returns the accumulator as it stood at one core edge.
                                       All 24 bits come from the same edge.
AXI access to either tap window, or    The access waits until the save or restore has finished, and
a write of ``BAND`` or ``TAP_CMD``,    its response waits with it. Requests are served in order of
while a save or restore is running     arrival, a write before a read in the same cycle.
``BAND`` written during adaptation     Updates stop while the tap store is busy, and words paired with
                                       samples near the restore make none (specification, section LMS
                                       update).
``BAND`` written with its own value    Nothing is saved or restored. The write completes at once.
Restore of a set never saved           Every accumulator is loaded with zero.
Write of one word of a set never       The rest of the set is written as zero first, and the valid
saved                                  flag is then set.
``ALIGN_DELAY`` written                The origin is cleared and set again at the next marker.
FIFO full                              The sample is dropped and ``OBS_DROPS`` counts it. A stop or
                                       slowdown of ``clk_core`` while the observation side runs moves
                                       the pairing. Write ``ALIGN_DELAY`` again once ``clk_core`` runs
                                       at its rate, so that the origin is set again at the next marker.
Observation gap before a marker        No effect on pairing, because the count runs freely.
Access in the first cycle after the    Accepted as in any other cycle. A read returns the register's
configuration reset ends               reset value.
Access in the first cycle after the    Accepted. ``LIVE[c]`` reads zero and ``VALID_LO`` and
core reset ends                        ``VALID_HI`` read zero.
Read of ``CLIPS`` in the cycle of a    The read returns the saturated samples that the DAC interface
saturation                             took before its take edge. A saturated sample taken at the take
                                       edge is the first of the next count, which then stands at 1.
Read of ``CLIPS`` in the first cycle   Accepted. It returns zero, because the core reset cleared the
after the core reset ends              count and ``dac_valid`` stays low for 10 cycles after it.
Read of ``CLIPS`` while the count      Returns 65,535 and clears the count. Saturations while the
stands at 65,535                       count stood at 65,535 are lost.
Configuration reset alone while        The count is kept and a later read returns it, together with
``CLIPS`` holds a count                the saturations counted since. A ``CLIPS`` read cut off by the
                                       reset after its take edge loses the count that it took.
Write of ``CLIPS``                     Ignored, with ``OKAY``. The count is unchanged.
First observation sample after the     Taken and counted. It is paired only if it, or a later word
observation reset ends                 before it is paired, carries a marker.
=====================================  ==============================================================
