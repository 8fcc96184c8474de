Release 3.1
===========

Release 3.1 was planned as a functional ECO on release 3.0's routed database
that fixes review finding P11, the decisions at the right half's last
symbols. The tree outside eco/ stays release 3.0's, so that ``make`` still
rebuilds release 3.0 and release 3.0 keeps a model of its RTL. Every change
of the model, the specification, the RTL, the cases and the tests is a
patch in eco/, and ``make eco-source`` applies the patches in name order to
a copy of the tracked files in build/release31/source. A patch that needs
fuzz or an offset fails the target.

================= ==============================================================
patch             contents
================= ==============================================================
eco/model.patch   the burst-end remedy in the reference model, with six end rows
                  of their own factor, its check and README
================= ==============================================================

``make eco-model-check`` runs the patched model check in the copy, and
``make test`` includes it. The remedy does not fit the ECO's budgets: an
RTL of four end rows fits them (1,455 cycles, +3,979 cells) but leaves the
review's channel B1 wrong, and six rows need about 1,612 cycles and +8,100
cells. It waits for a new RTL release (runs/burst_end_remedy.rst).

The ECO stage is in place for a later functional change. ``make
eco-layout`` synthesizes the patched RTL as release 3.0 was synthesized,
compares its netlist with release 3.0's final netlist (flow/eco_diff.py:
registers by name, and each register, macro or port input by its values
over random patterns of the registers, macros and ports and by the sources
it depends on), copies the whole cone of every changed input into release
3.0's final database, sweeps the cells left without loads, places only new cells, hooks
new flops on their clock tree's leaves and into the scan chains, repairs,
routes the touched nets again and writes the GDS in build/release31/final
(flow/functional_eco.tcl). ``make eco-equiv`` proves the result equal to the
patched synthesis and that to the patched RTL. On a one-bit stand-in change
of the prefilter both pass (485 cells added). On the RTL of four end rows
(2,655 changed inputs, 63,207 cells added) the proof found 26 registers
whose inputs had passed as unchanged on the random patterns but differ in
rare control states (runs/burst_end_remedy.rst). The proof is the judge of
every ECO layout, and a change of that size needs a loop that rebuilds the
registers it names. Neither change is in eco/.
