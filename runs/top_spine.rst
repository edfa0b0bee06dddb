Top spine cross-section count
=============================

The first routed top needed a spine of 60 µm, and global routing of spines of
28 and 40 µm overflowed between the centre and the quarter points. We counted
the wires that cross the spine in the RTL of the quarter-point distribution
(commit 9ff5a80), to check the figure of about 1,000 wires and to compare it
with the slice-to-slice chains of the specification (section Spine chains).

Method
------

``scripts/spine_cut.py`` reads the top's RTL with Yosys 0.69 (``read_slang``,
``proc``, ``memory``, ``flatten``, the slice as a black box), which gives a
word-level netlist of 4,292 cells. It then gives every cell an x position on
the new outline (eight 111.9 µm slices, 12 µm channels, x from the die
centre):

* slice pins spread over each slice's south edge in the order of the slice's
  pin script, west-half slices as placed, east-half slices mirrored;
* top pins as the top's pin script places them;
* the floorplan's region rules for the distribution units: registers and
  logic on the nets of one half's slices to that half's quarter region (30 µm
  either way of x = -247.8 and +247.8 µm), the rest of those units, the skid
  buffers and the output stage to the centre region (35 µm either way), the
  ring node to the west end and ``out_flit`` to the east end;
* every other cell, the requantizer included, free;
* then 30 rounds of a median placement within each region.

A net bit counts once at a cut when its pins lie on both sides. Clock nets
are left out. The command::

   python3 scripts/spine_cut.py --cut -249 --cut -200 --cut -36 --profile

ran in 4 s. The reserve of 150 M6 tracks is not a net and is added in the
table.

Before
------

Lines of the output::

   cut at x = -36.0 um: 655 wires
     readout words                  226
     parent broadcast               162
     parent port and skid            90
     load commands                   85
     ring and configuration          60
   ...
   x (um)  wires
    -250.5    618
    -240.5    717
    -210.5    999
    -190.5   1000
    -130.5    848
     -40.5    662

The profile rises from the west end to about 450 wires at slice 1, steps up
at the quarter point, and peaks at 1,000 wires over slice 2 (x -210 to
-190 µm). There the broadcast runs twice (centre to quarter point, and quarter
point back to slices 2 and 3, 324 wires), the load bus twice (191), and the
readout words three times (the words of slices 2 and 3 into the quarter
point's gather and the gathered word to the centre, 387).

Before and after
----------------

The figures after the change are counted by hand from the widths of the
specification, since the chains have no RTL yet. The cut west of the centre
is x = -36 µm, just outside the centre region. The cut at the quarter point
is x = -249 µm, in the channel between slices 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - wires
     - centre, before
     - centre, after
     - over slice 2, before
     - over slice 2, after
     - quarter point, before
     - quarter point, after
   * - parent beats
     - 162
     - 162
     - 324
     - 162
     - 162
     - 162
   * - parent pins to skid buffer
     - 90
     - 0
     - 0
     - 0
     - 0
     - 0
   * - load commands
     - 85
     - 84
     - 191
     - 80
     - 110
     - 80
   * - read requests
     - 18
     - 14
     - 26
     - 12
     - 12
     - 12
   * - readout words
     - 226
     - 129
     - 387
     - 129
     - 258
     - 129
   * - credits and ``rd_done``
     - 12
     - 12
     - 9
     - 9
     - 6
     - 6
   * - ring and configuration
     - 60
     - 40
     - 60
     - 40
     - 60
     - 40
   * - core reset, scan
     - 2
     - 2
     - 2
     - 2
     - 10
     - 10
   * - total
     - 655
     - 443
     - 999
     - 434
     - 618
     - 439
   * - with the ECO's 150 M6 tracks
     - 805
     - 593
     - 1,149
     - 584
     - 768
     - 589

In a spine of 148 rows the global router sees 749 M4 and 482 M6 tracks after
its 10% derating, 1,081 beside the reserve. The quarter points took 999 of
them over slice 2 before the top's own cells had any, while the chains take
at most 443 (41%).

Three differences besides the chains:

* The parent skid buffer was held in the centre region, 35 µm either way,
  while the parent pins reach 79 µm west of the centre, so 90 pin wires ran
  along the spine. The specification stretches the skid's region over the
  pins.
* ``ring_out`` is ANDed with the ring reset after its register at the east
  end, and that gate belongs to the ring node, whose region is at the west
  end. Its 10 bits then cross the spine three times (30 wires). The
  specification puts the gate beside the register, which leaves 10.
* The model counts the readout's and the load's 8-bit valid registers as one
  cell each, and a cell reaching both halves stays at the centre, so 4 valid
  wires of each are counted at the centre cut where a placement of single
  flops would put them at the quarter point.

Not checked
-----------

* The counts after the change rest on the specification's widths, not on a
  netlist. They should be counted again by the same script once the chains
  are in the RTL, with the quarter regions replaced by the stages' regions.
* The median placement stands in for the placer. Cells without a region (the
  requantizer, the configuration crossing) sit where their nets pull them,
  which is near the centre for the requantizer. The cells' own wiring, which
  the global router also counts, is not in these figures.
* No placement or global route of the new spine was run.
