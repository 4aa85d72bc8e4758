First placement (P1)
====================

The first full pass of the flow at ``TAPS`` = 2 went from synthesis to
placement in 9 minutes on 8 threads (``make flow``). Two repeated runs of
global placement and placement gave identical reports.

=============================================  ==================
Item                                           Value
=============================================  ==================
Placed standard cells                          47,303
Standard cell area                             6,599 um\ :sup:`2`
SLVT share of cells                            1.16%
Core                                           259.2 x 64.8 um
Utilization (cells, taps, macros)              53.56%
WNS at SS                                      -5.1 ps
TNS at SS                                      -23.4 ps
=============================================  ==================

The core was derived from the synthesized area plus the scan swap and 5% for
placement repair at 54%, and then frozen. The architecture's zone of 25% for
the tap store gave 64.8 um, which cannot hold three 16.72 um macros with
their 5 um channels (65.2 um), and the macro stage stopped on it. The zone
was widened to 8 to 34% of the width and the adaptation zone moved to 34 to
57%. The floorplan check (``flow/check_floorplan.py``) then passed all 75 of
its items. On a copy of the database with one tap store macro turned to R180
it failed two items, the orientation and the channel's soft blockage, and
exited 1.

Each stop of the flow was also seen once: an SDC pin name that matched
nothing, ``dac_*`` left without an output delay (25 unconstrained
endpoints), a power grid without the macro grid (nine unconnected macro
supply pins, PSM-0069), and the macro rows that did not fit their zones.

The worst paths at SS, from ``build/flow/reports/place_worst.txt``::

     slack  startpoint                                   endpoint
      -5.1  align.restore_load$_SDFF_PP0_/QN             lms.accumulator[376]$_SDFF_PP0_/D
      -4.3  align.restore_load$_SDFF_PP0_/QN             lms.accumulator[360]$_SDFF_PP0_/D
      -1.6  basis.rotator3.real_carry_reg[2]$_DFF_P_/QN  basis.basis1_i[1]$_DFF_P_/D
      -1.5  fir2.imag_carry_reg[2]$_DFF_P_/QN            fir2.fir_q[22]$_DFF_P_/D

The worst path starts at the tap store's restore-load flop (flattening named
it after an alias wire in the aligner) and runs through 25 levels of the
accumulate logic of one LMS tap, arriving at 946.5 ps against 941.3 ps
required. The load select enters the carry chain near its start instead of
choosing between the sum and the load value at its end. This is within the
-50 ps allowed for the placed trial netlist, and is left for the RTL
changes that follow the clock tree run.

After the LMS change
--------------------

The tap store now announces a restore one cycle ahead, and the LMS registers
a load flag for each component, so the load chooses between the sum and the
restored value at the end of the accumulate (commit f033b15). The same flow,
run by ``make test`` from a clean clone of that commit (P2, 16 minutes for
the whole of CI), gave:

=========================================  ==========  ==========
Item                                       P1          P2
=========================================  ==========  ==========
Synthesized cells                          45,761      45,313
Placed standard cells                      47,303      46,087
Standard cell area (um\ :sup:`2`)          6,599       6,533
SLVT share of cells                        1.16%       0.87%
Utilization (cells, taps, macros)          53.56%      53.17%
WNS at SS                                  -5.1 ps     -2.9 ps
TNS at SS                                  -23.4 ps    -6.3 ps
=========================================  ==========  ==========

The restore load no longer appears among the worst paths. The worst two now
end in the LMS: the precomputed update term (from the registered reference
sample) and a live-tap write into an accumulator::

     slack  startpoint                                 endpoint
      -2.9  lms.reference_q[0]$_DFF_P_/QN              lms.bases[0].taps_of_basis[0].lms_tap.plus_b[21]$_DFF_P_/D
      -2.9  lms.live_stage_data[2]$_DFFE_PP_/QN        lms.accumulator[550]$_SDFF_PP0_/D
       0.4  fir0.imag_carry_reg[2]$_DFF_P_/QN          fir0.fir_q[23]$_DFF_P_/D

P3 is CI's run of commit d0b67ea, which adds the aligner's shorter word and
step paths and the flow's settings for the later stages. It placed 46,511
cells at 53.3% utilization (SLVT 0.92%), with WNS -8.1 ps and TNS -12.1 ps
at SS. The worst path is now in the third-harmonic rotator::

     slack  startpoint                                 endpoint
      -8.1  basis.rotator3.real_sum_reg[3]$_DFF_P_/QN  basis.basis1_i[0]$_SDFF_PP1_/D
      -3.6  basis.rotator3.real_sum_reg[3]$_DFF_P_/QN  basis.basis1_i[9]$_DFF_P_/D
      -0.5  lms.live_stage_data[1]$_DFFE_PP_/QN        lms.accumulator[430]$_SDFF_PP0_/D

The placed count moves by a few hundred cells between these runs, which is
far from changing the choice of ``TAPS``.

Hold was not repaired at this stage, and the clock trees are not built, so
no hold, skew or insertion figure is given.

.. image:: ../doc/images/ilvaite_hrc_place.png
   :width: 100%
