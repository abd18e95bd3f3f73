Power trials before release 1.3
===============================

These runs chose the measures of ``doc/plan.rst`` (Power at full load). Each
started from release 1.2's build (``8900e25``) or from a trial build of the
commit named, on the workload activity of release 1.2's sign-off runs.
Standard-cell power is at TT. "Sign-off" means the sign-off command's power
or slack check on that layout, and "estimate" the flow's own power analysis
of a placed or clock-tree database with release 1.2's activity, which
compares settings on one netlist but is not a figure of sign-off.

Threshold recovery
------------------

The first form of ``flow/vt_recovery.tcl`` swapped each SLVT and then LVT
cell whose own worst path kept 25 ps of setup. On release 1.2's routed slice
it took SLVT cells from 15.8% to 4.9% in 5 minutes, and sign-off's power
check read 16.41 to 16.01 mW of standard-cell power and 0.081 to 0.035 mW of
standard-cell leakage. A batch form that swapped every cell above a slack
floor and took back the ones that fell under it gave back almost all of its
swaps below 80 ps and was dropped.

In the first trial build (``1341498``) the same step took the slice's worst
setup in the flow from 12.5 ps to 0.6 ps, and sign-off read +5.3 ps at SS.
A swapped cell's slower edge is the worst edge at the inputs of its loads,
so it slowed paths through those loads that do not pass the cell, and its
changed pin load slowed paths through its drivers. The step now also takes a
swap back when a path through a driver or a load of the cell falls under the
target and loses time, and cells on clock nets (flops among them) keep their
threshold. On the same routed slice the worst setup went from 12.5 ps to
12.9 ps, with SLVT at 3.2%::

  threshold recovery: SL to L, 4486 candidates above 25 ps, 3571 swapped, 915 kept back, worst setup 12.8 ps
  threshold recovery: L to R, 15518 candidates above 25 ps, 6815 swapped, 8703 kept back, worst setup 12.9 ps

Synthesis priced by power
-------------------------

Synthesis with the bench's workload at each level's ports and a power weight
of 1 gave the slice 2.8% more cell area (6,778.6 against 6,594.9 um2) and
700 SLVT cells in place of 3,029. Its own estimate fell from 58.17 to 57.00 mW,
register files included. The first trial build (``1341498``) carried it:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - trial ``1341498``
   * - slice standard-cell power
     - 16.41 mW
     - 15.27 mW
   * - slice standard-cell leakage
     - 0.081 mW
     - 0.026 mW
   * - slice die area (goal 13,400 um2)
     - 13,212 um2
     - 13,542 um2 (goals FAIL)
   * - slice setup at SS
     - +20.7 ps
     - +5.3 ps
   * - top standard-cell power
     - 41.90 mW
     - 43.01 mW
   * - top hold cells
     - 4,365 (1.31 mW)
     - 5,925 (1.92 mW)

At 54% of the larger netlist the slice's outline missed its die-area goal.
Held at release 1.2's outline, the same netlist would fill about 57% of the
slice's own area, against the floorplan check's 54 +/- 2 (the trial
measured 55.5% on its larger outline). The top gained nothing that the
trial could show. Synthesis is therefore as in release 1.2.

Clock tree slew
---------------

The tree's leaves aim at 37.5 ps of slew at the registers. At 55 ps, on
release 1.2's placed slice, the tree had 205 buffers in place of 299 and the
estimate fell from 16.73 to 16.44 mW, but the latency rose from 187.0 to
201.7 ps to 195.6 to 215.8 ps at SS. That adds about 14 ps to the flat
insertion, which must not rise above release 1.2's 564.9 ps. On the top the
same setting gave 739 buffers in place of 776, a latest sink 11 ps later, and
an estimate 0.7 mW higher for the clock. Neither was taken.

Sizing recovery before routing
------------------------------

``repair_timing -recover_power 100 -setup_margin 15`` on release 1.2's slice
after its tree cut the estimate from 16.73 to 16.51 mW, and the worst setup
from 7.4 ps to 1.8 ps on placement parasitics. It was not taken.

Ingress queue data
------------------

The 1,636 buffers whose fan-out ends at the die ingress queue entries'
``stored_data`` drew 2.19 mW of release 1.2's top. Two builds of the top from
``a15cd0b`` on release 1.2's slice views, one with each entry loading
through a mux on its registered write select and one without, were routed
and read by sign-off's power check. Neither had the ECO or threshold
recovery.

.. list-table::
   :header-rows: 1

   * - role
     - without (mW)
     - with (mW)
   * - repeaters and buffers
     - 17.09
     - 14.59
   * - flops
     - 14.90
     - 14.27
   * - clock tree buffers
     - 6.72
     - 5.17
   * - logic
     - 2.78
     - 2.99
   * - hold cells
     - 1.19
     - 1.27
   * - clock gates
     - 0.93
     - 1.32
   * - standard cells
     - 43.68
     - 39.69

The repeaters, flops and logic give about 2.9 mW for the change. The clock
tree of the build without it came out with 1,235 buffers against 758, and
that part of the difference is the tree builder's and not the change's.
Every bench run passes on the change.

The change was first taken, and the first release candidate (``d12081d``)
carried it. Its top's detailed route left 444 markers, and the trial's had
left 144 that went unread until then, against none without the change and
none in release 1.2. Every marker lies at y = 75 to 79 um, at the slices'
south edges, on M5 to M7 and V6: metal and cut spacing against VSS and
shorts of the upstream data nets with the slices' pins and the supplies::

  190 Metal Spacing, 152 Cut Spacing, 78 Short, 24 end-of-line and corner
  144 srcs: net:VSS    38 srcs: net:up_in_data[] net:VSS    26 srcs: net:up_in_data[] inst:u_slice1

The candidate's node sign-off found 26 shorts in LVS (``VDD to _016470_ to
_016506_ to up_in_data[104]``, ``up_in_data[162] to up_in_data[163]`` and
more), and the run was stopped. Its slice, built as release 1.3's is, gave
SIGNOFF PASS. Why the mux cells crowd the slices' mouths was not found in
the time, so the change went out again (``28be862``).

Second release candidate
------------------------

The second release candidate (``28be862``) built both levels as release
1.3 intends but with both synthesized unpriced, as in release 1.2. Its slice
gave SIGNOFF PASS again. Its top's detailed route did not converge::

  [INFO DRT-9983] At work: pass 1151 of this start (iteration 12), 1674 violations before it, 63 % done (wall 1860.23 s, ...)

The top's routes of the other builds ended as follows.

.. list-table::
   :header-rows: 1

   * - build
     - top synthesis
     - slice views
     - queue change
     - markers after detailed route
   * - release 1.2 (release 1.1's top)
     - unpriced, release 1.1's RTL
     - release 1.1
     - no
     - 0
   * - first trial ``1341498``
     - priced
     - trial, priced and recovered
     - no
     - 0, in 7.6 minutes
   * - trial on ``a15cd0b``
     - priced
     - release 1.2
     - no
     - 0, in 6.6 minutes
   * - trial on ``a15cd0b``
     - priced
     - release 1.2
     - yes
     - 144
   * - first candidate ``d12081d``
     - unpriced
     - release 1.3
     - yes
     - 444
   * - second candidate ``28be862``
     - unpriced
     - release 1.3
     - no
     - 1,674 at the 12th iteration, stopped

Every top with the current RTL that was synthesized unpriced or carried the
queue change failed its route, and every priced top without the change
routed clean. The cause inside the router was not found. Release 1.3's top
is therefore synthesized priced (``26156fe``), and its slice unpriced.

Not checked
-----------

The estimates hold release 1.2's activity for nets whose names stayed, and
propagate it to new nets, so they were used only to compare settings on one
netlist. The trials were not taken through the top's ECO, and their hold
figures are before it.
