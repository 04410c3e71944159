The ECO tool
------------

The tool takes a block after routing and extraction and a revised netlist
from a fresh synthesis of changed RTL. It computes the smallest logic patch
that makes the block equal to the revision, maps the patch onto spare cells,
onto cells that the patch leaves dead and onto free sites, routes the patch
nets within the routing capacity left in each gcell, and writes a change list
that replays in a fresh OpenROAD process. The engine (``eco_engine``) is a C++
program. The layer that reads and edits the database is the Tcl package
``eco``, sourced in ``openroad``.

Inputs and outputs
~~~~~~~~~~~~~~~~~~

========================== ====================================================
input                      notes
========================== ====================================================
routed database            ``6_final.odb`` of the block, with spares marked by
                           the ``eco_spare`` property
SDC of each mode           the flow's SDC, with case analysis for each mode
Liberty of each corner     every corner that signoff judges (slow, typical and
                           fast), macros included
SPEF of each corner        extracted from the routed database
revised netlist            structural Verilog from a fresh synthesis, mapped to
                           the same library
========================== ====================================================

========================== ====================================================
output                     notes
========================== ====================================================
snapshot                   ``eco::export``, the engine's only view of the block
change list                ``eco_engine``, replayed by ``eco::apply``
report                     targets, points, cells by kind, slack, blockers,
                           unmapped items and run times
patched results            database, DEF, netlist, SPEF and timing of each
                           corner, written by ``eco::apply`` on success only
========================== ====================================================

The formats of the snapshot, the change list and the report are given in the
chapter on file formats.

Key points
~~~~~~~~~~

Both netlists are cut at key points, and the logic between them is compared as
a combinational function of the cut inputs.

=============== ============================ ====================================
key point       cut input                    compared sink
=============== ============================ ====================================
port            input port                   output port
register        Q and QN                     D, enable, asynchronous set, reset
macro           output pins                  input pins
clock control   (none)                       every data pin that selects or gates
                                             a clock (mux select, gate enable)
clock           traced to source and edge    never patched
=============== ============================ ====================================

Registers and macros pair by normalised name first, then by the signatures of
their next-state functions and clocks under shared values of the registers
already paired, in either phase. A pair or class found by signatures is kept
only when its base case holds, that is, when every member takes the same value
in the class's phase while a reset is asserted. An asynchronous reset forces
the value that the flop's Liberty function gives for its set or clear. A
synchronous reset counts as well when asserting one input of the reset network
(an input port, or a net that drives an asynchronous set or clear) sets the
next state to a constant. Note that any input port can serve, so a data port
that forces the next state is taken for a reset too. Members whose reset
values differ are parted, and a register left without a partner becomes new
or dead and is named in the report (``reset_differs``). Such a pair is never
taken for a retimed one. Members without any reset have no base case, which a
lone pair survives, since the block's free initial value can be taken to
match the revision's.

Classes with two registers on one side, or with members of opposite phase (a
duplicated, merged or inverted register), are then proved by register
correspondence induction under every class equality. A counterexample splits
its class. A class of more than two registers without a reset value is
dropped, and so is a class whose proof is undecided within the conflict limit,
which the report names (``undecided``). The registers of a dropped class
become new or dead. A pair is a target when its next-state functions
differ. A register that only the revision has is a new target, and one that
only the block has becomes dead logic. A register that an earlier ECO put on a
spare flop carries the revised name and phase in the database, and pairs by
that record.

Supported and refused changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Any change of the combinational logic between key points is supported, as are
new registers on a clock and reset that the block already has, and registers
that the revision drops. The engine refuses the following with a message that
names the points, exits with code 2 and writes nothing:

- a malformed netlist, a netlist cell that the Liberty files lack, or a
  snapshot whose checksums do not match its files,
- a corner with no SPEF,
- a retimed revision or a recoded state machine that no pairing explains,
- a changed clock (source or edge), a changed reset network, a changed port
  list, a changed macro, or a change of a clock-control function,
- for ``eco::apply``, a change list for another database or snapshot, a list
  whose end checksum fails, and a list that names a missing instance, pin or
  master, an occupied site or a clock or dont-touch net.

The database is never edited when validation fails, because ``eco::apply``
checks the whole list before its first edit and the engine runs as its own
process.

Patch and mapping rules
~~~~~~~~~~~~~~~~~~~~~~~

- A rectification point is a set of sink pins of one block net (the whole net,
  a branch of its buffer tree, or some sinks). Up to two points are tried at
  once, and pin and phase swaps cost no cell.
- The leaves of a net's repeater tree (its buffers and inverters) also form
  one point, and a leaf behind an odd number of inverters reads the
  complement. When the other phase of the same signal is needed, a leaf takes
  it from another input of its own cell where one reads that phase (the two
  inputs of a select swap), so the tree keeps its shape and no cell is added.
  Tree points are tried after the plain ones, so a move higher in the tree
  that serves with fewer pins wins, and a repeater that it leaves without a
  load is made dead and returned to the pool.
- The start's buffers, inverter pairs and hold chains belong to the sink that
  they feed, so a patch attaches at the input of such a chain.
- A single-output gate that the patch leaves dead joins the pool, and one that
  no patch reuses is reclaimed with its inputs tied. A dead cell that the pool
  refuses (a flop, or a cell of several outputs) stays in place, and each of
  its inputs whose driver is reclaimed is tied, a set or clear pin to its
  inactive value, so that no input floats. A dead cell that is dont-touch
  keeps the cells that drive it out of the pool.
- Every port keeps its buffer between it and any logic. A patch input on a
  port's own net is read from another net of the port buffer's tree, and a
  port net is never taken as another net's equal. When every net of that
  tree is at its limit, the input is read through a new buffer sized for its
  load. The buffer is placed beside the port buffer on the port net when the
  port net has room for it. Otherwise it reads the net behind the port buffer
  and takes over one of that net's loads, so that no fanout grows.
- New cells take only masters outside the block's dont-use list (the
  engine's ``--dont-use``, which ``eco::run`` passes on), while spares of any
  master may be used.
- Clock and dont-touch nets are never cut, tapped or loaded. A new register is
  placed only on a spare flop that already sits on its domain's clock and
  reset nets, and is otherwise reported as unmapped.
- Fanout, capacitance and transition limits are hard on every tap and patch
  net, judged on the load that all patches together add to a block net, with
  the estimated slew held to 80% of its limit. A net at its limit is reached
  through a buffer or through another net with the same function. A tap that
  would overload a distant net reads instead a net of the same buffer tree
  near its loads, through a buffer or an inverter placed there. The search
  never passes a buffer or inverter whose input a patch moves, since the nets
  below it no longer carry the tree's signal. The new branch of a tap is timed
  to its farthest load as well, and a tap whose own wire breaks the limit, or
  loads the net more than its pins do, gets its buffer at the net. A tap whose
  load would take the setup slack of any of the net's other loads below the
  margin, or below the start's WNS of the scene where that is higher, is
  buffered as well, since below the start's WNS the tap moves a judged
  figure. The slack a load loses is the driver's added delay plus the added
  delay of the load's own cell, whose input slew grows with the driver's.
  Loads on dead cells and pins that a patch moves are left out.
- A buffer that reads a block net is sized for its own loads plus the delay
  that its input capacitance adds to the block net's paths, counted the same
  way, so a strong buffer with a large input (2.2 fF for ASAP7's BUFx12f
  at the slow corner against 0.6 fF for BUFx3) is not put on a net whose
  driver is weak. Off the fanout limit, a tap of a single load is left as it
  is when the buffer, with its stub of wire and 1 um more, would load the net
  at least as much as the tap does. Such a buffer is placed within 1 um of
  its planned place.
- A patch net is timed on its routed wire tree, and the slew at its farthest
  sink (the driver's slew degraded by the wire's Elmore delay) is held to the
  same 80%. Loads gathered far from their driver (the trunk longer than twice
  the loads' spread) get a repeater halfway along the trunk. Other nets that
  miss are cut by recursive bisection of their loads by place into
  (excess)^(2/3) groups, since the wire term falls with about the 1.5th power
  of the group count, and each group gets a buffer sized for its own load. Up
  to three passes build the tree level by level.
- A block net with the needed function is not used when its setup arrival
  exceeds that of the net now at the point by more than the sinks' setup
  slack; a copy of the revised logic, reading only nets early enough, stands
  in where one exists.
- A patch whose estimate misses the setup margin is mapped again from a
  balanced AIG, in which every AND tree of up to 16 leaves is rebuilt with the
  least depth and trees over overlapping leaves share subtrees (a copied
  ripple chain becomes a prefix network). The balanced cover is kept only when
  it raises the estimate of every such patch.
- Every patch is proved by SAT at every key point before and after mapping. An
  undecided proof is a failure.

Routing capacity
~~~~~~~~~~~~~~~~

The engine routes the patch nets on the snapshot's gcell grid with the
multicommodity flow method of the reference on multicommodity flow global
routing (its algorithm and correctness sections), on the tracks that each edge
has free after the existing wiring. When the nets do not fit, the patch cells
are placed again away from the blocking gcells, up to three times, and a
patch that still does not fit is left unmapped with its blocker records. The
report gives the worst residual capacity along each patch net.

Edges with no track for the patch can part the grid, as a wall of full edges
or a margin that closes them does. A connection across such a cut fits at no
congestion, and moving away from the blocking gcells helps nothing when the
cut spans the die. The placement that follows therefore keeps each group of
patch cells joined by patch nets to the part of the grid that holds all of
its fixed pins (the block pins and tapped nets that it connects to).
Resources in other parts are taken only when that part has none.

Two options of ``eco_engine patch`` hold capacity back from the patch:

- ``--route-margin FRACTION`` keeps a share of every edge free. The patch may
  fill an edge up to ``floor((1 - FRACTION) * CAPACITY)`` tracks, the
  existing usage included. The same share counts as taken when patch cells
  are steered away from crowded gcells. ``FRACTION`` is at least 0 and below 1.
- ``--keep-out X0 Y0 X1 Y1`` (in um, repeatable) closes every gcell that the
  box overlaps, its upper and right edges excluded. No spare, dead cell or
  free site in a closed gcell takes a patch cell, and no patch wire crosses an
  edge that touches one. A patch pin inside the box therefore cannot be
  reached, and its patch is left unmapped with ``keep_out`` blockers. A dead
  cell in the box that no patch reuses is still tied off as elsewhere.

A bad value, or a box that lies wholly outside the die, is refused with exit
code 2. Apply routes the patch with OpenROAD's own global and detailed
routers, which know neither option, so the margin and the box hold for the
engine's placements and routes but not for the final wiring.

Patch routing
~~~~~~~~~~~~~

The patch is routed in scratch sessions read from the patched DEF, each cut
down to a window around the nets that it routes. Every net that must stay is
entered there as special wiring with its own shapes, so the detailed router
can neither rip it up nor move it, and the new wiring is spliced back into
the patched database afterwards.

- A new net, an existing net that gains pins, and a net named by a
  ``reroute`` or ``spacing`` record are routed whole.
- A net that only loses pins keeps its wiring, less the via on each lost pin,
  and is routed whole when the check of the spliced layout finds a violation
  on the stub that is left.
- The nets that a violation left by the router names, or failing those the
  window's nets within half a micron of it, go to the next round, and the
  rest of the window keeps its new wiring. A patch net of the same round
  that an earlier stage routed and spliced goes back too when a violation
  names it, since the window's router held its wiring fixed and would meet
  it again. A window whose router stops on a
  pin without access keeps nothing. The signal nets that the violations
  name, or those within half a micron of the violation or of the pin's cell,
  are released to be routed again in the next round. Three rounds are run,
  and more, up to six, while each round sends fewer nets back than the one
  before.
- Where those rules would end the routing, it goes on with full routers
  (below) for up to three more rounds, the first whatever it sends back and
  the others while each sends fewer nets back than the one before.
- A round that sends nets back but can release no further signal net (a
  marker between two patch nets of the round, say) does not end the
  routing. Its nets are routed again in the next round, in windows widened
  as above, and stopped routers give way to full ones at that round. Once
  the routers are full, the rule above bounds the rounds.
- When the rounds stop with nets left, apply fails and names the problem
  that the last round left and the nets still to route.

Each window's router normally runs five iterations (``-droute_end_iter 4``),
which end before the router's stubborn-tiles pass. On full-size windows of
the first drop that pass took a router from 4 to 8 GB up to 11 to 14 GB, and
one pass ran for 34 minutes to take a window from 15 markers to 9, while the
next round, with the start nets at the markers released, routes in a few
minutes. On the combined ECO, though, the stopped routers' later rounds kept
28, 29 and 26 markers that moved from net to net, where the full router had
cleared the same ECO's 11 markers in two rounds, so the full router is the
fallback once the stopped ones stall (runs/fft-drop1/after-release.md).
Each net's window reaches 5 um past its pins, and 5 um more for each
earlier round that sent the net back or released it, up to 20 um, so that a
net whose window held no free path gets room for a detour. Windows closer
than 1 um are merged. The detailed router visits every gcell of its die in its first
iteration, whatever the number of nets, and a gcell that two windows share
is loaded by both routers, so a dense patch routes fastest as one window.
Its memory grows with the window and with the nets that it routes, though,
and every router session is planned to stay within a budget of 8 GB, which
a ``route_memory`` line of the block description can change. A session's
peak is predicted as the sum of three parts, measured on the full FFT block
(232 x 232 gcells of 0.57 um):

========= ======================== ==============================================
part      figure                   where it comes from
========= ======================== ==============================================
session   1.3 GB                   one net routed in a small window peaked at 1.2
                                   to 1.5 GB, most of it the block's DEF
window    3.7 GB for the whole     the router over the whole die took 9.8 GB for
          die, in proportion to    the 203 nets of round_half_even, less 30 MB a
          the window's gcells      net
net       30 MB a routed net       the router's growth while it routed 203 nets,
                                   and 40 nets
========= ======================== ==============================================

A merged window is cut when its predicted peak is over the budget, at any
size, and also when it is over 40 um on a side and holds more than 150
nets. The cut runs across the longer side at the median of the nets'
centres, or across the other side when every net crosses that cut. The nets
whose windows reach within 1 um of the cut are planned again the same way
and routed first, and the nets on either side are planned again on their
own and routed after them, against their wiring. Both sides hold a net, so
every plan works on fewer nets than the one that made it, and planning
ends. Where no cut parts the nets of a window over the budget (nets from one
central cluster to sinks all around cross both medians), the nets are taken
in order of the angle of their centres around the window's centre and split
into batches, each as large as the budget allows. The batches are routed one
after another, each against the wiring of those before it. A single net
whose own window is over the budget is routed alone.

Windows of one stage never come within 1 um of each other, so they can be
routed side by side without clashing. They are grouped, largest first, into
groups whose predicted peaks add up to no more than the budget, that hold at
most 150 nets together and that number no more than the block's threads,
and each router gets the block's threads shared among its group. The
routers then start in that order as soon as the running ones leave room
under the same three limits and the block's threads, the first waiting one
that fits going next, so a slow window holds up no group. The wiring is
spliced in the planned order, so the result does not depend on which router
ends first. A net that spans the die keeps
its own span, and in a patch of more than 150 nets it draws no other net
into it.

Note that the prediction is an average. The windows of round_half_even and
conjugate_output peaked from 2.7 GB below to 4.3 GB above it
(runs/apply-route). The router's late iterations over stubborn violations
cost the most: an 8-net window of conjugate_output, predicted at 3.1 GB,
grew from 4.1 to 7.4 GB in its sixth iteration. The parent apply process,
up to 1.3 GB at full size, is outside the budget.

Full routers are not costed by the prediction. Their stubborn-tiles pass took
three windows of the combined ECO from 4 to 8 GB up to 11.6 to 14.0 GB, and
the apply's largest router to 14.3 GB (runs/fft-drop1/after-release.md), so
two full routers predicted at 3.9 GB each could need 23 to 28 GB side by
side.
Each full router is therefore costed at the whole budget and gets every
thread of the block, and full routers run one at a time. The windows are
planned as for stopped routers, so a full router alone can still pass the
budget, as those did. The note of each full round says so.

Patch routing has a time limit, set by ``route_minutes`` in the block
description (its default and the reason for it are in the user guide,
Routing the patch). It counts from the
start of patch routing in each apply and covers the routing rounds of the
patch nets and of the trimmed nets routed again after them. When it passes,
no further router starts, the running ones are sent TERM, and KILL ten
seconds later if they are still there. Only the router processes that apply
started are signalled, so a wrapper around ``openroad`` must pass TERM on to
its child. Routing then fails with the round, the stage, the limit and the
nets left to route, and apply writes nothing. If the limit passes while
trimmed nets are routed again, those nets keep their trimmed wiring and
their violations are listed, as for any failure of that reroute.

A net named by a ``spacing`` record is routed under the non-default rule
``eco_apart``, which has each routing layer's own width and twice its
minimum spacing. The rule is made in the patched database before the
scratch DEF is written, so the router sees it on the net, and the spliced
wires name a rule that the result contains (a wire that names a missing
rule cannot be written back). The patched database keeps the rule and its
assignment to the net, and no other net is given it. The router's own
checker, run afresh on the patched database, holds the net to the doubled
spacing except on the short tapered segments at the pins, which the router
draws at the default rule. Signoff's routing check holds a net with a rule
to the LEF's spacing, as it says in a note, so the rule neither fails nor
is proved there. A later ECO on that database finds the rule on the net
like any other, and when it does not route the net it holds the net's
wires with halos of the extra spacing on the clock routing layers and
above.

A tapped net routed whole can move off a clock wire, and the clock's
extracted capacitance and arrival move with it. On the full FFT a tapped net
lost 0.45 fF of coupling to a clock net, its launch clock arrived 0.1 ps
earlier, and the func-mode hold WNS at TT failed a noise band of 0.0 ps.
Keeping tapped nets' wiring (routing only a branch) and keeping patch wiring
out of the extractor's reach of clock wires was built and measured (commits
dcf553e to 1870e35, runs/fft-drop1/third-pass.md). On the reduced FFT it cut the
clock nets whose capacitance changed from 10 to 4, but not to none, and at
full size the same change list that routes as above left a violation that no
release cleared, so it was taken out again.

Timing closure
~~~~~~~~~~~~~~

``eco::apply`` times the patched layout, extracted, at every corner and mode
that sign-off judges, the typical corner included. ``eco::run`` then compares
every endpoint with the start. An endpoint enters the closure loop when it
fails where the start did not, or when its slack falls more than the band
below its start slack and also below the start's WNS of its scene and check
less the band. Above that line it moves no judged figure. A new failing setup
endpoint of the slow corner whose revised path misses the period on the ideal
model (below) is excused and leaves the loop before it starts. A model that
cannot be timed excuses nothing.

Each entering endpoint is traced on the round's layout: its worst path, and
the coupling capacitance in that corner's SPEF between the nets of the path
and the nets that apply routed. The engine is then run again with the timing
and the trace of every round so far. It repeats each earlier round's list,
since the same inputs map the same way, and puts each endpoint down to one
patch element:

================ =========================================== ==================================
element          found as                                    fix that the next round tries
================ =========================================== ==================================
patch path       a patch cell or a patch sink on the path    the measured deficit is carried
                                                             into the estimate, so the mapper
                                                             takes a faster flavour of the same
                                                             cell, a nearer site or a split
                                                             net; each logic cell of the path
                                                             becomes a new cell of the fastest
                                                             master of its function; a patch
                                                             input on a repeater leaf of the
                                                             path reads the tree's root; and
                                                             the patch is tried from a
                                                             balanced AIG, kept when its
                                                             estimate gains over 1 ps
tap              each net of the path that a patch loads, on every tap of each such net is moved
                 a path with no patch cell or sink, or on a  to a nearer net of its tree or
                 setup path through patch cells where the    buffered at the net
                 patch's loads on the net outnumber the
                 start's own
coupling         a routed net with at least 0.1 fF onto a    the aggressor is routed with twice
                 net of the path                             the minimum spacing
================ =========================================== ==================================

The taps of one net that the loop isolates share their buffers, whichever
patches they belong to. Each tap that no nearer net of its tree takes is
grouped by its tap point, the pin of the net nearest its loads. Taken heaviest
first, a tap joins the first group whose point lies within 5 um of its own,
provided that a buffer sized for the joint load still meets the fanout,
capacitance and slew limits of a patch net, and otherwise starts a group. Each
group reads the net through one buffer placed within that distance of the
group's point, so the net gains a single pin there. Taps whose points lie
further apart get a buffer each, because a shared buffer would have to run
patch wire back along the block net to reach them, while a second buffer adds
only its pin and a short stub. A tap that moves a block pin keeps a buffer of
its own, so that the pin stays with its patch.

A shared buffer belongs to the first of its patches by name, so the change
list adds its net before another patch connects to it. A patch that reads a
net of a patch left unmapped is left unmapped as well.

Only patch cells and patch nets change. No start cell is resized or moved,
and the flow's repair commands are never called. A fix counts in the patch,
and one that would take a list within half the baseline's count over it is
not taken and is reported as declined.

Every round applies its whole list to the start database in a fresh process.
A round's score is the least deficit of its entering endpoints: the slack of
a failing endpoint, or for a lost one its slack less the band below the lower
of its start slack and the start's WNS of its scene. The loop stops when nothing enters, when a round does not beat the best
earlier score by more than the band of that score's scene, when the engine
gives an earlier round's list again, or after four rounds, the first apply
included. The round kept is the one whose entering endpoints fall in the
fewest checks, a check being setup or hold in one mode at one corner (each
such check holds judged bars that fail), excused endpoints apart; among
rounds with as few checks, the one with the best score, and the earlier one
on a tie. Its list and layout are the ones replayed and judged. A round that
clears a check while its score drops is kept that way, but the stop rule
still reads the score alone. ``rounds.txt`` gives every round's figures,
the number of checks among them.

Counting cells
~~~~~~~~~~~~~~

A patch's cell count is every cell that it adds or takes from the pool:
spares used, dead cells reused and new cells, timing cells included. The
baseline is counted the same way, as its cone cells plus the cells that the
stock repair steps add. Its key points come from Yosys's own sequential
equivalence check (``scripts/baseline/stock_keypoints``: ``equiv_make``,
``equiv_simple -seq 2``), with two rules an owner's script needs on these
netlists. A register left unpaired by name in a scope on each side is paired
with the other one (the start keeps a Gray pointer bit where the revision
keeps its binary twin) when both take the same value at reset: the same cell,
with each asynchronous set and clear pin tied to the same level or driven by
a net on both sides. Otherwise both stay unpaired, and the revised register
is a new key point. Every output port and macro pin is read through
its own buffer, so that logic reading a changed port inside the block sees
the new value. Name pairing alone flagged 2,571 key points of
first_stage_halving where 96 differ. ``eco_engine compare`` runs beside it as
a cross-check, and a disagreement is named in the baseline's note. The
baseline's copied cones read each revised register through the start
register paired with it, and its result is proved equal with
``eco_engine compare``. The logic-only count leaves timing cells (buffers and
delay cells added for slew, capacitance or hold) out of both sides and is
reported beside the total. A change whose change list is empty is a miss.

Bars
~~~~

Each ECO is judged after reroute and extraction, in fresh processes, on the
layout that the final change list gives when it is applied to the start
database.

================================= =============================================
bar                               judged by
================================= =============================================
equal to the revision             ``signoff`` equiv of the patched netlist
                                  against the revised netlist
no new failing setup or hold      ``signoff`` timing of start and patched
endpoint, every corner and mode   layouts, endpoint by endpoint
WNS and TNS within the noise band the same figures against the start's band
no new DRC, electrical or antenna ``signoff`` routing, electrical, antenna
violation, legal placement,       (IHP) and placement, and frozen with
every patch net routed            placement, clock tree, pins and outline
clock and dont-touch nets         their wires and vias against the start's
untouched
cells                             at most half the baseline's cells on at
                                  least 8 of the 10 changes of a drop (4 of 5
                                  in the second drop)
replay                            the final change list applied twice in fresh
                                  processes gives identical outputs
================================= =============================================

A new failing endpoint is excused only when the revised logic itself exceeds
the period: its path from the revised netlist, with zero wire delay and the
fastest cell of each function that the library offers, at the sign-off slow
corner with its derate, must miss the period. A failed run of the stock flow
on the revised netlist is no such proof. Excused endpoints are listed in the
ECO's record.

Ideal model
~~~~~~~~~~~

The judge builds the ideal model of the revised netlist in OpenSTA
(``scripts/judge/ideal_timing``), one process for each mode:

- The netlist is read with the Liberty files of the block's slow corner, which
  must be the files of sign-off's slow corner, and with the mode's own SDC, so
  the derate and the clock uncertainty are sign-off's. Nets have no wire
  capacitance or resistance, and clocks are ideal.
- Every instance takes the cell with the same function and pin names, of any
  threshold flavour and drive that the flow may use (its dont-use list
  applies), that has the least delay at the load it drives. Delays come from
  timing each usable cell alone over a grid of loads, and a flop's setup time
  is added to its clock-to-output delay. The choice is made in up to four
  rounds, since a sink's choice changes its driver's load.
- Synthesis drives a reset or an enable from one cell, which no layout does.
  A net that loads its driver with more than four times the input capacitance
  of the driver's largest equivalent is therefore driven through a tree of the
  strongest buffer, set to zero delay, each stage loaded with at most four
  times that buffer's input capacitance.

Only new failing setup endpoints of the slow corner are timed, and one is
excused when its ideal slack is negative. An endpoint of the patched layout is
found in the revised netlist by its name, by the register record of a flop
that stands for a revised register, or by its register name without the cell
suffix when that is unique. A missing Liberty file, an endpoint that the
netlist lacks, a warning while the SDC is read or an SDC without a late cell
derate stops the model, and nothing is then excused. The record gives each
excused endpoint with its ideal slack in the ``excused`` bar.

The model is not a strict lower bound. A cell chosen for its own load can
load its driver more than a smaller one would, and a tree still leaves its
driver up to four times its largest equivalent's input to drive. Against
sign-off of a patched FFT layout at both sizes, every setup endpoint had more
slack in the model, by at least 22 ps (run record of the ideal model).

Noise band
~~~~~~~~~~

A rerouted block does not keep its slack exactly, so WNS and TNS are judged
against a band measured on each start before any ECO runs on it
(``flow/scripts/fft_noise.sh``, ``flow/scripts/viterbi_noise.sh``). Four
reruns are made with no logic edit, and each is extracted and timed by
``signoff`` as an ECO is:

========== ===================================================================
rerun      what is routed again
========== ===================================================================
fresh      the route stage from nothing: every signal wire and the global
           route guides are removed, and every signal net goes through global
           and detailed routing with the flow's settings
all        every signal wire, rebuilt by detailed routing from the kept guides
apply1     a seeded sample of signal nets (``eco::noise_list``, seed 1),
           applied to the start by ``eco::apply`` as a list of ``reroute``
           records, so that each net is routed as a patch net is
apply2     the same with seed 2
========== ===================================================================

Clock, supply, special and dont-touch nets keep their wiring exactly in the
fresh and sample reruns. In the fresh rerun they are entered as special
wiring in a session read from DEF, as in the patch router, because the global
and detailed routers would otherwise route them again. The kept-guide rerun
destroys no clock wire, but its detailed router still moves some (481 wire
and via differences on the reduced FFT). Fill is removed before routing and
placed again afterwards.

A sample holds at least as many nets as the largest ECO of the drop routes,
the combined ECO included. On the full FFT that is 2,000 nets, since the first
drop's combined change list makes 1,335 nets gain pins. The nets that apply
routed in each sample (``routed.txt``) are counted in ``noise/sample_nets.txt``
beside the band. The band of each corner and mode is the largest deviation of
WNS and of TNS from the start over the four reruns, and no band is written
when a rerun or its timing is missing.

The band belongs to one start layout. A start that the flow rebuilds (the
reduced FFT that CI builds) keeps its band in ``tests/cases/fft/bands/``, as
``layout-SUM.tsv``, where SUM is the first 16 hex digits of the SHA-256 of
its ``6_final.def`` and ``6_final.v`` read one after the other. The database
itself is not a key, since the flow has written the same layout into
databases that differ in a few bytes. Bands of older starts are named by
their ``6_final.odb`` alone and are still found that way. A start with
another layout has no band.

Second drop
~~~~~~~~~~~

The ten changes of the first drop are also run together as one ECO and judged
on every bar. That combined result is the start of the second drop only when
it passes. The second drop's noise band and baselines are taken on that start,
and its five changes are judged alone and all five together.
