ECO stage
=========

A late change reaches the routed block in one of two forms. The metal-only
form carries a change of a few gates on the spare cells that the layout
places in islands over the core (since release 4.1), by a change of metal and vias alone, so the
cells, their places, the fill and every other wire stay as signed off. The
all-layer form copies the changed cones of a fresh synthesis into the
database as new, placed cells, for a change that the spares cannot carry or
that needs a resized cell. The tree outside eco/ stays the release's in both,
so ``make`` still rebuilds the released database, and each change of the RTL
is a patch applied to a copy of the tracked files. A patch must apply
exactly, and one that needs fuzz or an offset fails the target.

Metal-only form
---------------

Spare cells
~~~~~~~~~~~

The spare list ``flow/mignonette_eq/spares.csv`` is written from the final
layout and names each spare by island, function, master, place and, for a
spare flop, its scan chain, chain place and clock net. The stage reads the
list and the database, and takes a spare only while it is free.

========== ======================== ==========================================
function   master                   free while
========== ======================== ==========================================
nand2      sg13g2_nand2_1           every input is on a tie net and the
nor2       sg13g2_nor2_1            output drives nothing
inv        sg13g2_inv_1
aoi21      sg13g2_a21oi_1
oai21      sg13g2_o21ai_1
xnor2      sg13g2_xnor2_1
xor2       sg13g2_xor2_1            (control islands only)
mux2       sg13g2_mux2_1
buf        sg13g2_buf_2
delay      sg13g2_dlygate4sd3_1
diode      sg13g2_antennanp         its pin is on no net
flop       sg13g2_sdfrbpq_1         D is on a tie net
tielo      sg13g2_tielo             (ties, at most 8 loads each)
tiehi      sg13g2_tiehi
========== ======================== ==========================================

A taken gate leaves its ties, which stay in place with one load less,
because removing an unloaded tie cell would change a base layer. A taken
flop keeps its clock (the gated clock of the unit around it), its scan input
and enable, and its place in its scan chain. Its Q net is the chain's, so
the functional loads join that net and the chain file does not change.

Edit list
~~~~~~~~~

A change is written by hand from the changed RTL and the routed netlist, as
one edit a line, with ``#`` starting a comment. Names are those of the
routed netlist as ``write_verilog`` gives them, without escapes
(``u_ingest/count_framing$_DFF_PN0_/D``). A pin is ``INSTANCE/PIN``, or
``GATE/PIN`` for a gate of the list. Where a net is asked for, a pin stands
for the net on that pin.

================================================ ==================================================
edit                                             effect
================================================ ==================================================
``add GATE FUNCTION near PIN... [clock PIN]``    takes the free spare of that function nearest the
                                                 centre of the pins' cells; ``and2`` and ``or2``
                                                 are built from a nand2 or nor2 and an inverter
                                                 (pins A, B and X); ``clock`` takes a flop only if
                                                 its clock comes from the same source as the pin's
``cut PIN``                                      takes the pin off its net
``join NET PIN...``                              puts the pins on the net; a new name creates the
                                                 net, unless a listed output already drives one,
                                                 which then stands for it
``tie PIN low|high``                             puts the pin on the nearest tielo or tiehi with
                                                 fewer than 8 loads
``diode NET [near PIN...]``                      joins the nearest free diode to the net
``layers NET Metal4-Metal5``                     keeps a net to a layer range in the route
================================================ ==================================================

Every input of a taken spare must be joined and every output of a gate must
drive something, or the stage stops. Edits apply in order, so a pin that
``join`` moves leaves its old net, which is then rerouted too.

Layout
~~~~~~

``make drill DRILL=NAME`` applies ``eco/drills/NAME/change.patch`` to a copy
in ``build/drills/NAME/source``, synthesizes the changed RTL as the release
was into ``build/drills/NAME/synth`` (with ``DRILL_LIKE=1``, building the
operators as the release's synthesis did, see below), and runs
flow/eco_spares.tcl on the final database (``DRILL_BASE``, ``build/final``
by default) and its sign-off wires, with the edit list
``eco/drills/NAME/edits.txt`` and the spare list (``DRILL_SPARES``). The
stage applies the edits, takes the wires off the changed nets, closes the
router's incremental session on them and routes them in detail, then writes
the DEF, database and netlist to ``build/drills/NAME/final``. The layout is
extracted as sign-off extracts it (flow/extract.tcl), and the report step
times it there at both corners and writes ``report.txt``: the spares taken,
the changed and rerouted nets, the cells added, moved, resized and removed,
the worst setup and hold slack of the final database and of the change at
each corner, and the worst paths through the changed nets. Last,
flow/merge_gds.py writes the GDS.

The router moves sound wires of other nets to make way for new ones, also
when those nets are dont_touch. On the control drill, tried on a provisional
database of release 4.1, an incremental route of the six changed nets alone
moved two more (``u_ingest/u_mem_i0/read_data`` bits 14 and 31). The stage
therefore marks every other routed signal net as special and dont_touch for
the detailed route, which treats them as fixed shapes, and clears both marks
after it. The changed nets were then the only ones rerouted, with no router
violation. The stage compares every net's wire and every cell with the
database it read, and stops if a cell was added, moved, resized or removed,
or if a router or antenna violation is left.

Antennas on the changed nets are cured by the router with metal bridges
only, since its default cure may add a repeater. A changed net that still
breaks the rule gets the free diode of the nearest island, and is routed
again (two rounds at most). A long new net can also be held to the upper
layers with ``layers``.

Timing is closed with spares and wires alone, because a resized cell is a
changed base layer. A setup miss on a changed net is mended by a spare
buffer added to the list (``add`` of a ``buf``, ``join`` of the loads
behind it) or by ``layers``, and a hold miss by a spare delay cell on the
endpoint's pin. The report step fails when any slack is negative, so the
list is amended until it passes. A change that needs more goes to the
all-layer form.

Judging a change
~~~~~~~~~~~~~~~~

``make drill-signoff DRILL=NAME`` runs sign-off with signoff/drill.toml on
the drill's layout, into its own folder ``build/drills/NAME/signoff``, on
these checks: frozen, equiv, rtl, structure, crossings, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
placement, macros, grid, routing, antenna, drc and lvs. The configuration
includes the locked limits, repeats the project's modes, macros, crossings,
inserted scan and allowed inputs, takes the changed RTL's synthesis as
``files.synth`` and the changed copy's design.json (which names the copy's
RTL from the project's root), and adds a ``[frozen]`` check against the
final DEF that the change started from, with ``base_layers``, ``pins`` and
``outline`` kept. Every named check must pass. Power and IR drop are not
judged on a drill: their workload run checks soft values against the
release's model, which a change of function fails by design, and the
change keeps the cells and grid whose power and drop the release measured.
The bench, coverage and mutants are left out for the same reason.

Synthesis of a changed RTL builds the whole design again, so its netlist
differs from the release's far beyond the change (143,266 to 144,233 cells
for the drills, against 142,167). Sign-off's equiv check proves the drill's
layout against it register by register, and an undecided point fails. Where
a unit that the change did not touch comes out of synthesis with its
arithmetic built otherwise, the proof can stay open there: on the flop
drill, 247 next states of the estimator's multiply-accumulate were left
undecided. ``DRILL_LIKE=1`` then synthesizes with the choices file that the
release's synthesis wrote (``build/synth/choices.txt``), so that the
operators are built as before, and the proof closes.

``make drill-equiv DRILL=NAME`` runs the project's two-job proof on the
drill's netlist, with the free spare flops left out of the layout's copy
(tools/README.rst). It passed on the control and datapath drills. On the
flop drill its layout job ends without an answer (exit 2, unmatched
registers), because it pairs registers by name and the taken spare keeps
its own name (``spare_137_flop_0``) where the changed RTL's synthesis names
the register ``finish_pending``. Sign-off's equiv check pairs registers by
behaviour too, proved that drill, and is the judge.

Drills
~~~~~~

Three stand-in changes of different kinds were carried on release 4.1's
final database, each by spares and metal alone, with no cell added, moved,
resized or removed. Each passed all 20 checks of its ``--only`` run. Their
edit lists name nets of that database, which the present layout does not
have, so they run at release 4.1's commit (15aea07) with ``make drill
DRILL=NAME`` on its rebuilt database. CI runs no drill. Each
record in runs/ gives the change, its edit list, the spares taken, the nets
rerouted, the slack before and after and the verdict lines.

========== ================================ ============= ====== ======================
drill      change                           spares        nets   record
========== ================================ ============= ====== ======================
control    ``training_held`` also holds     nor2, inv     6      runs/drill_control.rst
           while ``train_valid`` is set
           (ingest)
datapath   bit 0 of the turned sum          two tiehi     3      runs/drill_datapath.rst
           (``turned[11]``) cleared where   (six loads)
           it is registered (prefilter)
flop       the trellis's ``finish`` one     flop          5      runs/drill_flop.rst
           cycle later, through a new
           register (``DRILL_LIKE=1``)
========== ================================ ============= ====== ======================

All-layer form
--------------

The change of the RTL, and of the model, cases and tests that go with it,
is a set of patches in eco/ (``eco/*.patch``), which ``make eco-source``
applies in name order to a copy of the tracked files in
``build/eco_all/source``. No patch is in eco/ now.

``make eco-layout`` synthesizes the patched RTL as the release was
synthesized, compares its netlist with the release's final netlist
(flow/eco_diff.py: registers by name, and each register, macro or port
input by its values over random patterns of the registers, macros and
ports and by the sources it depends on), copies the whole cone of every
changed input into the release's final database, sweeps the cells left
without loads, places only new cells, hooks new flops on their clock
tree's leaves and into the scan chains, repairs, routes the touched nets
again and writes the GDS in ``build/eco_all/final``
(flow/functional_eco.tcl). ``make eco-equiv`` proves the result equal to
the patched synthesis and that to the patched RTL.

``make eco-prove`` runs rounds of layout and proof. The registers that a
failed layout proof names as different, whose inputs passed as unchanged on
the random patterns, have their whole input cones copied in the next round
(flow/eco_diff.py reads them from ``build/eco_all/eco/forced.txt``), until
the proof passes, a round names nothing new, or the rounds (``ECO_ROUNDS``,
5) run out. Such a layout is judged with ``[frozen]`` keeping placement and
pins, with the new cells and the clock tree's new sinks listed under
``except`` with their reason.

On release 4.0's final database, a one-bit stand-in change of the
prefilter (bit 0 of the tap turn's sum cleared) changed 201 inputs by the
random patterns and added 10,020 cells. The proofs of the first three
rounds named 16, 14 and 2 registers of the stationary row's rotated taps,
and the fourth round was proved equal to the patched synthesis, and that to
the patched RTL (32 registers forced, 10,111 cells added, 2,380 swept, no
router violation). The layout then misses setup by 1.913 ns at the slow
corner in the router's timer (hold +0.085 ns), because the copied cones are
placed from their drivers' positions and repaired once. The change spreads
this far because synthesis of the changed RTL differs from the release's
far beyond the changed bit, and the stage matches the two netlists cone by
cone. A first version that also forced the clock, reset and scan pins of the
named registers hooked them straight to a clock gate's output and missed
setup by 13.47 ns.

The stage was tried on release 3.0's database. On a one-bit stand-in
change of the prefilter both targets pass (485 cells added). On an RTL of
the burst-end remedy with four end rows (2,655 changed inputs, 63,207
cells added) the proof found 26 registers whose inputs had passed as
unchanged on the random patterns but differ in rare control states
(runs/burst_end_remedy.rst). The remedy was then built as the RTL of
release 4.0 instead.

Open item
---------

The stand-in change of the tap turn's sum stays open in the all-layer form
(10,111 cells added, setup missed by 1.913 ns). The metal-only form cannot
carry that exact change either, because no net of the routed netlist
carries bit 0 of ``turn_sum``: synthesis merged the sum into the constant
multiplier of ``rotation()``. The datapath drill carries the nearest change that a
register holds, bit 0 of the rotated sum in the six registers of
``burst_taps`` and ``end_tap_value`` that take it, with six ties.
