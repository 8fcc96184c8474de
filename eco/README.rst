Release 3.1
===========

Release 3.1 fixes review finding P11, the decisions at the right half's
last symbols, as a functional ECO on release 3.0's routed database. The
tree outside eco/ stays release 3.0's, so that ``make`` still rebuilds
release 3.0 and release 3.0 keeps a model of its RTL. Every change of the
model, the specification, the RTL, the cases and the tests is a patch in
eco/, and ``make eco-source`` applies the patches in name order to a copy of
the tracked files in build/release31/source. A patch that needs fuzz or an
offset fails the target.

========================= =======================================================
patch                     contents
========================= =======================================================
eco/model.patch           the burst-end remedy in the reference model, its check
                          and README (runs/burst_end_remedy.rst)
========================= =======================================================

``make eco-model-check`` runs the patched model check in the copy, and
``make test`` includes it.
