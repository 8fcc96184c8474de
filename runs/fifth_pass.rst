Fifth pass: closure at the frozen RTL
=====================================

The fifth pass leaves the RTL, the outline and the layout of 107b002 as they
were and mends what the first full pass left open around them: the
functional constraints read the same for every tool, the four surviving
mutants each have a test of their wider form or a written reason why no port
shows them, and the die area of the freeze is a goal of the locked limits. It
ends with the whole sign-off of 7d209f9 from a clean checkout.

Functional constraints
----------------------

constraints/func.sdc held ``test_mode`` and ``scan_en`` at 0 only when an
environment variable of the sign-off run was set. Read without it, as the
chip's timing or another tool reads it, the file set a false path from
``test_mode`` and a setup false path from ``scan_en`` instead. The hand-off
SDC written from that file without the variable carried both:

::

    set_false_path -setup\
        -from [get_ports {scan_en}]
    set_false_path\
        -from [get_ports {test_mode}]

The file now holds both ports at 0 by case analysis, with a written reason
above each line, and tests nothing. The flow's own relaxations moved into
its settings (flow/mignonette_eq/setup.tcl, applied by ``read_constraints``
in the stage library): both ports are freed again after the file is read, no
path from ``test_mode`` is timed, and ``scan_en`` keeps only its hold checks.
The reasons are those of the earlier file. A constant net has no slew in the
router's timer, so the ``test_mode`` tree would go unrepaired, and the shift
paths from ``scan_en`` get their hold repair in the same passes.

Synthesis reads func.sdc through constraints/synth.sdc. With the case
analysis alone it gave 172,697 cells instead of 172,097, and placement WNS
+0.213 ns instead of +0.223 ns, so synth.sdc frees the two ports in the same
way. The hand-off SDC of mode func from the final database now holds the two
case analyses and three hold false paths (the crossings both ways and the
resets), and no false path from ``test_mode`` or ``scan_en``. The early
sign-off check failed once on the new file, because its two case analyses
had no reason right above them, and passed after the comments were added.

================================ ================ ================ =======================
flow report                      before           after            compared
================================ ================ ================ =======================
synthesis netlist                fce2df7a...      fce2df7a...      SHA-256, identical
placement WNS slow / fast        +0.223 / +2.051  +0.223 / +2.051  whole report identical
placement hold slow / fast       -0.716 / -0.296  -0.716 / -0.296  (ideal clocks)
final WNS slow / fast            +0.051 / +2.115  +0.051 / +2.115  whole report identical
final hold slow / fast           +0.280 / +0.095  +0.280 / +0.095
================================ ================ ================ =======================

Before is ``make flow THREADS=8`` at 22256be, after the same at b0cf8f5.

Surviving mutants
-----------------

The sign-off's mutant check names each survivor by instance. All four of the
first full pass survive again, and tb/README.rst gives for each the reason
why no port shows it under any input that the interface specification
allows. Each now has a check that catches its wider form.

- The interface specification gives the release of each reset in edges, and
  the ``resets`` run checks those counts on the power-on reset and on five
  pulses at random phases. With ``stage1`` of every reset synchronizer
  unreset, the run failed with 9 errors. The sign-off's mutant leaves only
  the ``rst_n`` synchronizer of the ``clk`` domain unreset, whose early
  release every port masks behind the register reload.
- tests/hold_assertions.sv binds two assertions into the RTL, which ``make
  assertions`` runs under the bench's registers and backpressure runs. With
  the holding register loading in every cycle, both handshakes failed; with
  bit 47 of the ingest sample register loading in every cycle, the ingest
  assertion failed. The mutant check simulates the design as Yosys reads it,
  without assertions, so its figures do not change.
- The ``resets`` run asserts ``rst_n`` every 100 cycles after a burst's last
  sample until the burst has left, and compares the burst offered again. It
  passes, and does not show the traceback mutant, whose writes land inside
  the reset.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of 7d209f9 with an empty build folder. The flow rebuilt the
layout from synthesis in 19 minutes, and the sign-off took 39 minutes. The
synthesis netlist, the stage reports and the final DEF are byte-identical to
those of the layout signed off at 107b002, so every figure repeats, and
runs/signoff.csv was written again unchanged.

::

    PASS  slack        39 of 39 items passed
          setup/func/slow_1p08V_125C  0.15316 ns, u_factorizer/word_count[2] to u_factorizer/u_mem_f/write_data_q[21]
          hold/func/fast_1p32V_m40C   0.10145 ns, u_whitener/u_mem_w0/read_q to u_whitener/u_mem_w0/macro/A_REN
          recovery/shift/slow_1p08V_125C  0.35027 ns, rst_n to u_whitener/token1_phase
    PASS  goals        3 of 3 items passed
          die_area_um2 : 5.2206e+06 (at most 5.2206e+06)
    PASS  mutants      2 of 2 items passed
          all : 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
          control : 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    PASS  ir           drop/VDD 0.070083 %, drop/VSS 0.08025 % (at most 3)
    SIGNOFF PASS mignonette_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of the same run passed: the four-state reset check, the
crossing assertions (registers and backpressure runs), scan shift through all
16 chains of the final netlist, the loop report (state-metric loop +0.052 ns,
survivor path +0.051 ns at the slow corner, no exception touching either)
and the clock report (insertion 2.035 to 2.316 ns, skew 0.281 ns).

========================== ================ ==================
figure                     107b002          7d209f9
========================== ================ ==================
setup, func, slow          +0.153 ns        +0.153 ns
hold, func, fast           +0.101 ns        +0.101 ns
recovery, shift, slow      +0.350 ns        +0.350 ns
die area goal              not a limit      5,220,566 um2, met
mutants, all / control     27/30, 19/20     27/30, 19/20
coverage, lines / branches 97.4% / 95.9%    97.4% / 95.9%
IR drop VDD / VSS          0.070% / 0.080%  0.070% / 0.080%
workload power             35.7 mW          35.7 mW
verdict                    SIGNOFF PASS     SIGNOFF PASS
========================== ================ ==================

CI (``.ci/run`` on a clean clone of 7d209f9 with an empty HOME) passed in
10.5 minutes. Its first run, on ec38e45, failed in the early sign-off check
on the missing reasons of the two case analyses, which 7d209f9 added.

What stays open
---------------

- The two rows of signoff/pending: the 8-state trellis (172,097 cells at
  synthesis against the planned 105,000) and the 8PSK error floor on
  dispersive channels (symbol error rate 0.084).
- The four mutants survive, each with a written reason in tb/README.rst.
  The assertions that catch the holding-register and sample-register faults
  count only in the own checks, and the release counts catch the wider
  synchronizer fault only.
- The weaknesses listed in runs/fourth_pass.rst are unchanged: the buffer
  tree behind the tie cells on reset pins of registers without reset, the
  disagreement of the router's timer with sign-off's on identical wires, the
  rtl check's 1,063 compare points left to random simulation, and DRC without
  the kit's extra rules with the SRAMs as black boxes.
