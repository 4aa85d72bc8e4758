Sizing TAPS (S1, P1)
====================

``TAPS`` sets the size of the three FIRs, and the requirement is to take the
value, from 1 to 3, whose placed standard-cell count comes nearest 50,000.
Each value was synthesized and placed with the same flow, from the RTL of
commit d5abc82 (with the tap store's request bookkeeping as in the working
tree at the time), by ``make flow TAPS=n``.

=====  =================  ==============  ================  ===========
TAPS   Synthesized cells  Placed cells    Cell area (um2)   Off 50,000
=====  =================  ==============  ================  ===========
1      32,676             33,758          4,721             -16,242
2      45,761             47,303          6,599             -2,697
3      58,453             61,166          8,412             +11,166
=====  =================  ==============  ================  ===========

``TAPS`` = 2 is nearest, so it is the value built, and the outline is sized
from it. At ``TAPS`` = 2 the synthesized netlist has 5,417 functional flops,
12 asynchronous reset-synchronizer stages, 8 clock gates and 8 macros.

``TAPS`` = 1 was placed inside the ``TAPS`` = 2 outline, because the outline
derived for its own area (226 um wide) cannot hold the tap store's macro row
with its channels. ``TAPS`` = 3 was placed in its own derived outline of
293.3 x 71.3 um. Both runs used slightly earlier snapshots of the RTL than
the ``TAPS`` = 2 run, so their counts are good to a few hundred cells.
