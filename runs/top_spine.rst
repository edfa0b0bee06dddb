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

Recount on the chains' RTL
--------------------------

The chains are now in the RTL (three stages a half, the stage at slice 1 or 6
also driving slice 0 or 7), and the same script counted them. The quarter
regions are replaced by the stages' regions: each stage, found by its
instance name, stands under its slice's pin group of its bus (5 µm either
way), the spine reset's stages under the slices' ``rst_n`` pins, the
valid registers of both parent stages 1 and the rest of the distribution
units in the centre region, the parent skid buffer over the parent pins
(x -80 to 0 µm from the centre), the output register in its own region
(16.5 µm either way), and the requantizer's lanes in two bands (35 to
100 µm either side). Unnamed logic joins the region of the registers that
it drives, and a stage's logic that drives slice pins joins that slice's
stage. Output pins are at 0.48 µm. The new option ``--split`` splits word
cells by the use of their bits, so that a lane's share of a shared register
can follow its lane. The command::

   python3 scripts/spine_cut.py --split --cut -249 --cut -200 --cut -100 \
       --cut -85 --cut 36 --cut 100 --cut 200 --cut 249 --profile

ran on the RTL of commit 5f03c02 in 8 s (8,987 cells after the split; 4,388
without it, which gives the same figures at the cuts of the table). Lines
of the output::

   cut at x = -249.0 um: 459 wires
     parent broadcast               162
     readout words                  129
     load commands                   80
     ring and configuration          60
     read requests                   12
     scan                             9
     credits and rd_done              6
     core reset                       1
   cut at x = -85.0 um: 460 wires
   cut at x = 100.0 um: 592 wires
   cut at x = 249.0 um: 429 wires

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - wires
     - x -249, by hand
     - x -249, RTL
     - x -85, RTL
     - x +100, RTL
     - x +200, RTL
     - x +249, RTL
   * - parent beats
     - 162
     - 162
     - 162
     - 161
     - 162
     - 162
   * - load commands
     - 80
     - 80
     - 82
     - 82
     - 80
     - 80
   * - read requests
     - 12
     - 12
     - 13
     - 13
     - 12
     - 12
   * - readout words
     - 129
     - 129
     - 129
     - 129
     - 129
     - 129
   * - credits and ``rd_done``
     - 6
     - 6
     - 12
     - 12
     - 9
     - 6
   * - ring and configuration
     - 40
     - 60
     - 60
     - 30
     - 30
     - 30
   * - core reset, scan
     - 10
     - 10
     - 2
     - 18
     - 18
     - 10
   * - base output bus
     -
     -
     -
     - 146
     - 81
     -
   * - other
     -
     -
     -
     - 1
     -
     -
   * - total
     - 439
     - 459
     - 460
     - 592
     - 521
     - 429

The chains' buses match the hand count. The ring and configuration wires are
20 more because the RTL still gates ``ring_out`` in the ring node at the
west end, which the specification moves beside its register at the east
end. The profile now stays between 422 and 518 wires from x -380 to -70 µm
and from +210 to +380 µm, against the peak of 1,000 over slice 2 before.
Between +70 and +200 µm it carries 522 to 647 wires, with the base output
bus beside the east chains. In the west half's 1,081 tracks beside the
reserve the chains take at most 43%, and east of the centre at most 592 of
1,231 (48%).

The centre is different. From x -60 to +60 µm the profile reads 942 to
1,180 wires::

   x (um)  wires
    -70.5    478
    -60.5    942
    -30.5   1172
     -0.5   1180
     29.5   1141
     59.5   1145
     69.5    592

At the centre itself (``--nets`` at x -0.5 µm) they are the parent data
pins into the skid buffer (160), the buffer's head on its way to the east
stage 1 (161), the east half's readout word on its way to the requantizer
(128), the load command register's data and address (74), the active scales
and shifts of the requantizer (352), the last stage of the lanes on its way
to the output stage (112 and a few more), and the ring and configuration
wires. Some of these are the model's: the skid buffer's entries and the
active scales and shifts are one cell each, placed at one median, where a
placer can put each bit over its pin or beside its lane. The head of the
skid buffer and the east readout word cross the centre in any placement,
since both halves need the one and the requantizer takes the other.

Not checked
-----------

* The centre figures rest on the model's placement of whole word cells. A
  trial placement and global route of the chains, with the stage regions,
  the requantizer's bands and the output region of the specification, has
  not been run.
* The median placement stands in for the placer. Cells without a region
  (the configuration crossing, the requantizer's control) sit where their
  nets pull them. The cells' own wiring is in the figures only where a cut
  passes between cells of a region, as in the requantizer's bands.
