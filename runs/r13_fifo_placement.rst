r13: placement of the FIFO SRAMs
================================

The output FIFO's two SRAMs (``fakeregfile_128x64``, 8.36 x 33.6 um) stand
back to back in the south of the dispatcher column with their pin edges
outwards. Each has 210 signal pins on M4 along that edge, 24 nm squares
every 0.144 um, between its own M4 supply bars. M5 and M6 are barred for
0.4 um beside each pin edge, and rows are kept 5 um clear of it. Since
commit 33d5c03 the pair stood one macro-grid step (0.432 um) west of the
column's centre, because a route at the centre had left 150 shorts at the
pins (run r08). This run looked for the cause, and the floorplan now places
the pair by rule.

The top was rerun from the floorplan to the route with the routed lane and
the files of commit aaa6d8a, on four threads, with the pair at the places
that the tables below give (the one step east and the extended bar were
trials and are not kept). The sign-off command's slack and electrical
groups were run on the west-step and on the centred layout.

Reproduction
------------

The centred pair routes with no marker. So does the centre with the RTL at
freeze (the files of commit ff36543, pair at x = 377.568 um) and with the
flow of commit 33d5c03, which introduced the step (40 um M9 bands, no port
buffers). The west-step layout gives the same route DEF on four and on
eight threads. The 150 shorts of run r08 therefore do not come back with
today's router and inputs, and their marker report was not kept.

Diagnosis
---------

Nothing in the pins' geometry differs between the centre and the west
step:

- The pin centres lie at y = 0.060 + 0.144 k um in the master and the M4
  tracks at 0.012 + 0.048 n um, so every pin is on a track whenever the
  SRAM's origin is a multiple of 0.048 um. The 2.16 um grid in height
  keeps it there.
- The 0.432 um grid in width is 8 sites, 9 M4 and M5 pitches and 12 M3
  pitches. At every grid position the west pins' centres are on an M5
  track. The east pin edge (mirrored SRAM, 16.752 um east of the west
  edge) lies 12 nm off the site grid, and its pins' centres half an M5
  pitch off a track.
- Pin access computed on the placed layout (OpenROAD's ``pin_access``,
  with the cells taken out) gives each pin a single access point, at the
  pin's centre (0.012, 0.060 + 0.144 k um in the master), in both
  orientations.
- The SRAM's M4 obstruction starts 0.1 um inside the edge and its supply
  bars 0.048 um inside. Both are wide metal, which needs 72 nm of space on
  M4. A V4 via on an access point reaches 0.035 um inside the edge, 65 nm
  from the obstruction, so a via on a pin is never legal. Every pin has to
  leave on M4, and the finished routes do so at both positions (all 420
  pins end on M4 at their access point, no V4 on a pin column).
- The SRAM grid's M5 straps stand at fixed places on the macro (the first
  0.192 um inside the west SRAM's pin edge, 0.392 um inside the east one's).
  The core's M5 straps are cut inside the 2 um halo. What changes from one
  grid position to the next is only the phase of the core's M5 straps
  (5.4 um pitch) and M7 straps (1.35 um apart) and the cells and wires
  around.

The router's marker report was copied after each pass of the routes. At
every position tried, nearly all markers left after the second pass stand
on the pin columns. They are M4 spacing to the SRAM's own M4 shapes and V4,
M5 and M6 shorts between neighbouring pins, from vias dropped on the access
points and M5 run along the pin column, between the bar and the SRAM's
first M5 strap. The router's last repair clears them. From the centred
route, pass 5:

.. code-block:: text

   violation type: Fixed Spacing
       srcs: net:net11944 net:
       bbox = (393.7330, 15.8400) - (393.7790, 15.8640) on Layer M4
   violation type: Short
       srcs: net:net3168 net:u_outfifo.u_high._086_
       bbox = (377.2320, 25.4770) - (377.2560, 25.5120) on Layer M5

and from the west-step route, pass 2, a via stack on the east SRAM's pin
column (edge at x = 393.456 um):

.. code-block:: text

   violation type: Short
       srcs: net:net11610 net:u_outfifo.u_high._072_
       bbox = (393.4080, 15.9360) - (393.4320, 15.9640) on Layer M5

.. list-table:: Router markers by pass, with those within 5.5 um of the two pin edges
   :header-rows: 1

   * - West pin edge (x, um)
     - Pass 2
     - Pass 4
     - Pass 5
     - End
   * - 376.704 (one step west, before)
     - 629, 448 at the pins (west 20, east 428)
     - 47, 16 (0, 16)
     - none, repaired after pass 4
     - 0
   * - 377.136 (centre, after)
     - 567, 422 (269, 153)
     - 362, 332 (188, 144)
     - 256, 252 (127, 125)
     - 0
   * - 377.568 (one step east)
     - 491, 335 (199, 136)
     - 290, 257 (159, 98)
     - 212, 208 (132, 76)
     - 0
   * - 377.136, M5 bar extended over the pin column to the obstruction
     - 1,630, 1,497 (903, 594)
     - 1,297, 1,259 (657, 602)
     - 609, 602 (373, 229)
     - 0

The load on the pin columns is there at every position. The west step
converged sooner in this run, but its east SRAM carried 428 markers after
pass 2, so the step does not keep the router off the pins. The cause is
the via access that the router tries on pins that only M4 can reach, and
no placement on the grid changes it. A bar over the pin column did not
stop those tries either: the router put M5 on it and needed more passes.
The step west had been a trial that happened to finish clean, and it is
dropped.

Rule
----

The floorplan now computes the pair's place:

- the height puts the pin rows on M4 tracks, from the M4 track grid and the
  master's pins (the shift is zero for this master, and the floorplan stops
  if the pins do not all share one place against the tracks, as it did for
  a copy of the master with one pin moved by half an M4 pitch),
- the pair stands at its column's centre, snapped west to the 0.432 um
  grid. Here that is 0.338 um west of the exact centre, and a column whose
  centre falls on the grid gets the centre itself.

``scripts/pin_edge_markers.py`` counts a marker report's markers at the
pin edges of one master, as in the table above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Router markers
     - Global route, tracks over the adjusted capacity (first, after repair)
     - Setup, hold at global route (ps)
     - Sign-off setup (ps)
     - Sign-off hold, worst corner (ps)
     - Electrical
   * - One step west (aaa6d8a)
     - 0
     - 583, 168 (all with free tracks)
     - 0.0, +15.0
     - 0.0 at lockup latches
     - +10.3
     - 25 of 25
   * - Centre (this run)
     - 0
     - 0, 1
     - 0.0, +15.0
     - 0.0 at lockup latches
     - +13.1
     - 25 of 25

Paths through the SRAMs are estimates, since the fakeram models have
typical timing only.

Not checked
-----------

- The cause of the 150 shorts of run r08: they were not reproduced, and
  that run's report was not kept.
- The access point's permitted directions, which the database interface
  does not show; that the router tries vias on the pins is read from the
  markers.
- A rule that makes the router leave these pins on M4 from the start.
- Static IR drop, since only slack and electrical were run. The top's
  worst VSS drop was in the FIFO region in run r10 (1.53% against 1.6%,
  at ``u_outfifo._0784_``). The pair now stands at x = 377.136 um, where
  it stood in runs r10 to r12 (the column was then 0.432 um further east),
  so the core's straps around it are those of that run; the cells around
  it are not.
- Eight threads on the centred layout (compared on the west step only),
  the other sign-off checks and the GDS.
