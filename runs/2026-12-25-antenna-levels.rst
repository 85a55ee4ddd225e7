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

Buffers at the lane pins
------------------------

The run above found 32 lane outputs that join their drivers only on Metal4 or Metal5. The abstract
of release 1.1 gives the driver's diffusion of 149 outputs on Metal3, of 17 on Metal4 and of 8 on
Metal5, and the top's repair of that release put diodes on 8 nets that lane outputs drive. Release 1.2 puts one buffer at every lane port but the clock, 5.8 to 17.1 um from its
pin (specification, Floorplan), and counts from its ``6_final.odb`` files (run record "Release
1.2"):

.. list-table::
   :header-rows: 1

   * - Layout
     - Diodes in each lane
     - Diodes at the top
     - On nets that lane outputs drive
     - Outputs with the driver's diffusion on Metal3
   * - release 1.1
     - 196 at the pins and 10 repair
     - 13 repair
     - 8
     - 149 of 174
   * - release 1.2
     - 196 at the pins and 1 repair
     - 4 repair
     - 2
     - 174 of 174

Every output now reaches its driver on the pin's layer, and the sign-off antenna check and the pin
antenna check pass at both levels. Two diodes remain on nets that a lane output drives, both from
lane 2 (``cand_data[11]`` and ``cand_data[12]``), beside top inverters 315 and 361 um from the
lane's pins, one of them 144 um from its gate. The top's own wire to those gates is long enough for
its repair to want a diode although the lane's buffer stands at the pin; the strict deck was not
run on release 1.2.

Open
----

The two diodes above. The strict deck of this record was run on release 1.0's layouts only.
