Fixed pin map
=============

Run r11 replaces the pin placer with a fixed pin map and rebuilds the LEF obstructions. It reran the flow from the
macros stage to placement (``make place THREADS=4 CPUS=8-11``, 10 min) and wrote the LEF view from that placement.
Scan stitching, clock tree, routing, ECO, fill and the timing views were not rerun.

Cause
-----

``place_pins`` ran twice per build, at the macros stage inside a region of each edge and again in global placement
after a pass without the ports. Each run ordered the bits for wire length, so the pins moved from build to build and
the LEF view, the contract with the chip, changed with them. In run r9 the 76 ``s_axis`` pins sat in the east 8 um of
their 40 um window. Written with the new LEF writer, r10's ``4_pdn.odb`` and ``final.odb`` differ in 253 of 277 pins,
all of them signal pins, because the second ``place_pins`` in global placement moved them.

``write_abstract_lef -bloat_occupied_layers`` bounds its obstructions by the placed cells. In r10 they end at
x = 220.644 on every layer, so the east 2.16 um of the die was open on M1 to M7 and the obstructions overlapped the
pins.

Fix
---

- The macros stage places every signal pin with ``place_pin`` at a slot computed from its interface and bit index,
  with ports found by pattern among the block's terminals. It stops with an error when a port has no slot, two
  slots, or an unplaced pin, and ``make pins-selftest`` shows both errors on copies of the script that leave out
  ``rst_n`` and give ``clk`` two slots. The ``place_pins`` call and the pass without ports in global placement are
  removed.
- The LEF view keeps the tool's PIN section and replaces OBS with the die minus the pin shapes on M4, M5 and M7 and
  the whole die on M1 to M3, M6 and the four Vt implant layers. The abstract is written by its own script, which
  the views stage sources and ``make abstract`` runs on any database from the power grid on.
- ``scripts/check_lef.py`` reads a LEF back and reports, for M1 to M7, the die area covered by neither OBS nor pins
  and the pin area under OBS. Both must be 0. It runs in the views recipe after the LEF is written, and
  ``make check-lef-selftest`` cuts 2.16 um off the east end of the obstructions and expects it to fail, which it
  did on all seven layers (125.9712 um2 open on each).
- ``make pin-map`` writes the pin table of the ACE integration notes (section Pins) from the LEF. The LEF is
  committed as ``views/ace.lef`` and sign-off compares it with the built one.

The pin design is given in the ACE integration notes, section Pins. Stream pins are on M5 at 10 tracks (0.480 um)
from x = 92.460, both edges from the same track. West pins are on M4 at 9 tracks (0.432 um) from y = 2.796 to 55.500,
scan at the south end, the AXI4-Lite channels in the middle, the clocks and resets at the north end.

Same pins in two builds
-----------------------

The macros stage was run a second time into a scratch folder from the same ``2_floorplan.odb``, and the PINS
sections of the two DEF files were compared.

.. code-block:: text

   BUILD=<scratch> openroad -no_init -threads 4 -exit flow/macros.tcl
   write_def from build/ace/3_macros.odb and <scratch>/3_macros.odb, PINS section cut out with awk
   cmp: identical, 1,102 lines, sha256 f475aadc520d9782bada3dff54955439fd738679d56c308e08da87da8a10624b

The 275 signal pins of ``5_place.def`` equal those of ``3_macros.odb`` line for line, so global placement and
placement no longer move them. The LEF written from ``4_pdn.odb`` equals the one from ``5_place.odb`` (``cmp``), and
that one is committed. On r10, where the pins last moved in global placement, the LEF from ``5_1_global_place.odb``
equals the LEF from ``final.odb``, so the stages after global placement do not change the abstract. Between r10's
``4_pdn.odb`` and ``final.odb`` the supply pins and the obstructions on M1 to M3, M6 and M7 are equal, and only the
moved signal pins differ.

The LEF check on r10's LEF and on the new one (``scripts/check_lef.py``):

.. code-block:: text

   r10:  LEF M1 open 125.9712 um2 pins under OBS 0.0000 um2 pin shapes 0 OBS rectangles 1 FAULT
         LEF M7 open 125.9712 um2 pins under OBS 1204.8175 um2 pin shapes 41 OBS rectangles 1 FAULT
         LEF FAIL 7 of 7 layers are not covered exactly by OBS and pins
   r11:  LEF M5 open 0.0000 um2 pins under OBS 0.0000 um2 pin shapes 156 OBS rectangles 161 ok
         LEF PASS build/ace/abstract/ace.lef die 222.804 x 58.32 um covered on M1 to M7

Results
-------

Port-path setup slack at SS was read in an OpenSTA session on each ``5_place.odb``, with the flow's libraries,
``constraints/func.sdc`` and placement parasitics as in the place stage. Budgets are 500 ps (``s_axis``), 450 ps
(``m_axis``) and 1,100 ps (AXI4-Lite).

==============================  ===================  ===================
Ports, worst setup path at SS   r10 (ps)             r11 (ps)
==============================  ===================  ===================
``s_axis_*`` inputs             +92.4                +224.6
``s_axis_tready``               +309.3               +262.1
``m_axis_*`` outputs            +282.5               +282.4
``m_axis_tready``               +261.4               +272.1
AXI4-Lite inputs                +801.5               +816.5
AXI4-Lite outputs               +849.2               +826.5
design WNS, place log           +52.9                +32.5
==============================  ===================  ===================

The input stage now sits under the north pins (x = 103.6 to 118.3 for 90% of its cells, against 116.8 to 209.4 in
r10), the output merge over the south pins (98.9 to 125.2), and the configuration registers in a column along the
west edge (x = 2.4 to 9.9, y = 24.3 to 54.0). ``make check-floorplan`` passes (``PASS pins: 275 ports on their
edges``) with its pin check unchanged.

Open points
-----------

- The design WNS after placement fell from +52.9 to +32.5 ps, on a level 6 loop path (``c_far_q`` to ``range_q[2]``),
  not a port path. Whether the routed design keeps its margin is unknown until the later stages are rerun.
- ``make views`` was not run, so the LEF writer has run only through ``make abstract`` and not inside the views
  session. Sign-off's rebuilt check fails against the build folder's views until they are rewritten (r10's LEF is
  still there), and it passed on the LEF from ``make abstract``.
- The west pins fill the edge, so a two-lane floorplan, whose level 4 macro stands at the west edge, stops at the
  macros stage with an error.
- The placement picture in the ACE integration notes was not redrawn, and ``make check-floorplan-selftest`` was not
  run.
