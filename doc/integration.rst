Integration notes
=================

mignonette-eq is delivered as one hard block, ``mignonette_eq``, with its GDS,
LEF, gate-level netlist, SPEF, constraints by mode and slow and fast Liberty
timing views. The baseband carries two instances. Each serves 24 carriers on two
receive antennas, at most one burst per 3,000 cycles of ``clk``.

Placement in the chip
---------------------

The front end abuts the block's west edge, where the sample stream enters.
The soft-value stream leaves on the east edge towards the channel decoder,
which sits across the die. The register port, the resets and the scan ports
are on the south edge. The clock pin is at the south-west corner, next to the
chip's clock pad.

Signals of the block use Metal1 to Metal5. The supply pins are the vertical
TopMetal1 straps (VDD and VSS). TopMetal2 is free for the chip's own grid,
which joins the block's straps by vias from TopMetal2 only.

Clocks and resets
-----------------

``clk`` is 156 MHz, twelve times the 13 MHz GSM reference. Its insertion delay
inside the block is at most 2.7 ns and its skew at most 0.6 ns at the slow
corner, so the chip can balance it with the front end. ``cfg_clk`` is the
control processor's 50 MHz clock and may have any phase and frequency relation
to ``clk``.

Both resets are asynchronous, active low, and must be held for at least
160 ns. Either may be pulsed alone. After ``rst_n`` alone, the block reloads
its register values from the cfg_clk side before it accepts samples, so
software need not write them again.

Streams
-------

The decoder must discard an unfinished burst when it sees ``soft_first``. A
burst that was being output when ``rst_n`` was pulsed ends without
``soft_last``, and the next burst may carry the same tag, because the tag has
no frame number.

The soft values are 6-bit two's-complement numbers whose sign is the hard
decision (positive for a 0 bit). Their magnitude is an odd number from 1 to
31, scaled from the trellis metric margin.

Power
-----

The static IR-drop limit of the block is 3% of the supply on each rail,
measured from the TopMetal1 pins. The chip's own grid drop adds to it, so the
chip's budget must leave the block that share.

Timing views
------------

The Liberty views are written one corner per session, from constraints without
driving cells, so the fast view carries the fast clock-to-output times. Port
budgets count from the mean clock arrival at the block's port registers:
samples 2.6 ns in and 3.2 ns out, soft values 3.2 ns out and 2.6 ns in, the
register port 8.6 ns each way.

``make handoff`` writes the views into ``build/handoff/``:

=============================== ==============================================
file                            contents
=============================== ==============================================
``mignonette_eq.gds``           the merged layout
``mignonette_eq.lef``           abstract, with every used layer blocked over
                                the block and antenna figures on the pins
``mignonette_eq.v``             final netlist, flat
``mignonette_eq_slow.spef``     OpenRCX extraction of the final layout with the
                                kit's rules, capacitance times 1.12
``mignonette_eq_fast.spef``     the same, capacitance times 0.88
``mignonette_eq.func.sdc``      functional-mode constraints, clock arrivals
                                written out as figures
``mignonette_eq.shift.sdc``     scan-shift constraints, likewise
``mignonette_eq_slow.lib``      timing model, 1.08 V, 125 C
``mignonette_eq_fast.lib``      timing model, 1.32 V, -40 C
=============================== ==============================================

The kit's extraction rules hold one nominal model, so the corner files
scale its capacitance as sign-off does. The Liberty models leave out path exceptions with -to or -through, which only
makes them tighter.
