Functional ECO stage
====================

The ECO stage takes a functional change to the routed database of the
release, the way a late fix reaches a block that chip integration already
holds. The tree outside eco/ stays the release's, so that ``make`` still
rebuilds its database. The change of the RTL, and of the model, cases and
tests that go with it, is a set of patches in eco/, which ``make
eco-source`` applies in name order to a copy of the tracked files in
build/release31/source. A patch that needs fuzz or an offset fails the
target. No patch is in eco/ now.

``make eco-layout`` synthesizes the patched RTL as the release was
synthesized, compares its netlist with the release's final netlist
(flow/eco_diff.py: registers by name, and each register, macro or port
input by its values over random patterns of the registers, macros and
ports and by the sources it depends on), copies the whole cone of every
changed input into the release's final database, sweeps the cells left
without loads, places only new cells, hooks new flops on their clock
tree's leaves and into the scan chains, repairs, routes the touched nets
again and writes the GDS in build/release31/final
(flow/functional_eco.tcl). ``make eco-equiv`` proves the result equal to
the patched synthesis and that to the patched RTL.

``make eco-prove`` runs rounds of layout and proof. The registers that a
failed layout proof names as different, whose inputs passed as unchanged on
the random patterns, have their whole input cones copied in the next round
(flow/eco_diff.py reads them from build/release31/eco/forced.txt), until the
proof passes, a round names nothing new, or the rounds (``ECO_ROUNDS``, 5)
run out.

On release 4.0's final database, a one-bit stand-in change of the
prefilter (bit 0 of the tap turn's sum cleared) changed 201 inputs by the
random patterns and added 10,020 cells. The proofs of the first three
rounds named 16, 14 and 2 registers of the stationary row's rotated taps,
and the fourth round was proved equal to the patched synthesis, and that to
the patched RTL (32 registers forced, 10,111 cells added, 2,380 swept, no
router violation). The layout then misses setup by 1.913 ns at the slow
corner in the router's timer (hold +0.085 ns), because the copied cones are
placed from their drivers' positions and repaired once, so the stage gives
a proved netlist but not yet a closed layout for a change that synthesis
spreads this far. A first version that also forced the clock, reset and
scan pins of the named registers hooked them straight to a clock gate's
output and missed setup by 13.47 ns.

The stage was tried on release 3.0's database. On a one-bit stand-in
change of the prefilter both targets pass (485 cells added). On an RTL of
the burst-end remedy with four end rows (2,655 changed inputs, 63,207
cells added) the proof found 26 registers whose inputs had passed as
unchanged on the random patterns but differ in rare control states
(runs/burst_end_remedy.rst). The proof is the judge of every ECO layout,
and a change of that size needs a loop that rebuilds the registers it
names. The remedy was then built as the RTL of release 4.0 instead.
