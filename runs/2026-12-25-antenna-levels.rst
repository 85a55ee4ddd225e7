Antenna across the levels
=========================

The top placed 2,425 antenna diodes by script before global routing, one beside each lane input
and one beside each top gate that a lane output drives, on the reasoning that the lanes' abstract
carried no antenna areas and the top's antenna check could not see the gates behind a lane pin.
Those beside the lanes' west-edge pins were legalized far from the pins, because no rows stand
there. This run judged the nets into the lanes and moved the protection to its cause.

Findings
--------

The lane's abstract already carries pin antenna data: the router's abstract writer gives every
signal pin ``ANTENNAGATEAREA`` with ``ANTENNAMODEL OXIDE1``, and ``ANTENNADIFFAREA`` where a
driver or diode joins the net, and the top's database reads them. OpenROAD's own
``write_abstract_lef`` writes none, so the project now writes and checks them itself:

- ``flow/scripts/pin_antenna.tcl`` reads the routed lane and, for each signal pin, adds up the
  gate area of the cell inputs and the diffusion area of the drivers and diodes on its net, each
  on the layer where its cell first joins the pin, and writes them into the LEF. On all 371 signal
  pins its values equal the router's writer's, value and layer.
- ``flow/scripts/check_pin_antenna.tcl`` reads the LEF back and fails where an input has no
  gate area or no diode, or an output has no diffusion area (``make check-pin-antenna``). Its
  selftest removes each kind of statement from a copy and must see each copy fail.

With the data in place, the top's antenna repair sees the nets into the lanes whole, and the
script-placed diodes are not needed. A diode beside each lane input (the clock aside) now stands
inside the lane, a median 7.3 um and at most 13 um from its pin, so every lane input is protected
however the top routes to it.

Diodes and checks
-----------------

Counted from each level's ``6_final.odb``. "Strict deck" is the kit's antenna deck changed as the
sign-off command's notes describe, so that a driver joined only on a higher metal does not count;
it took about 36 minutes a run and was used for diagnosis only.

.. list-table::
   :header-rows: 1

   * - Layout
     - Diodes in each lane
     - Diodes at the top
     - In all
     - Flow's antenna check
     - Strict deck
   * - before (script diodes at the top)
     - 37 (repair)
     - 2,425 placed and 34 repair
     - 2,607
     - 0 net, 0 pin violations
     - 0 markers
   * - after (a diode at each lane input)
     - 196 at the pins and 10 repair
     - 13 repair
     - 837
     - 0 net, 0 pin violations
     - 0 markers
   * - tried: lanes unchanged, top without script diodes
     - 37 (repair)
     - 23 repair
     - 171
     - 0 net, 0 pin violations
     - 0 markers

The tried layout also passes, but its repair put five diodes on lane-input nets 120 to 440 um from
the lanes' pins, the same placement fault as before, so the diodes at the lane pins were kept (about
1,070 um2 a lane). Utilization went from 56.01% to 55.98%. Top setup slack at the slow corner went
from +0.549 to +0.485 ns, hold at the fast corner from +0.098 to +0.101 ns (flow's final report).
These runs used the netlists of the signed-off design and a build folder of their own; the sign-off
command did not run on them.

Open
----

32 lane outputs reach their driver only on Metal4 or Metal5, so the driver's diffusion counts from
that layer. The top's repair covers the gates that they drive (one diode in the final layout, 438 um
from its gate). An output buffer at each lane pin would remove that at its cause and was not done.
