..
   ===========================================================================
   2026-12-22-spc_parser-signoff.rst
   First whole sign-off run of the routed partition
   ===========================================================================

==========================================
spc_parser First Whole Sign-Off Run
==========================================

1 Run
=====

The partition was built by ``make place`` and ``make gds-spc_parser`` in
separate build root from commit 5d45729 (the flow SDC's comments
changed afterwards), and its results were copied to build/spc_parser. The
sign-off command then ran whole with the configuration of commit a9d10f1::

   signoff run signoff/spc_parser.toml --out OUT

It took about 11 minutes. The ECO stage was not applied to this layout.

2 Result
========

Every check of the function, logic, layout and deck groups passed on the
routed layout, among them gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, drc and lvs. The checks that
remain open are listed in the following table, from the run's own lines.

============  ===========================================================
Check         Result
============  ===========================================================
slack         setup +2.9 ps at SS in func, bist and capture, +5,423 ps in
              shift; hold -12.9 ps at SS (``scan_in[3]`` to a lane flop's
              SI), -5.6 ps at FF on 7 endpoints, -0.7 ps at TT
clocks        clock-pin slew 72.5 ps at TT on 5 of 5,523 pins behind the
              lane clock gates (limit 60 ps); skew 59 ps, latency 275 ps
electrical    20 pins over the 0.32 ns slew limit at SS, worst 0.444 ns
ir            1.26% on VDD and 0.92% on VSS at workload power (limit
              0.8%)
record        no recorded run in runs/signoff.csv
============  ===========================================================

The run's main figures were: 42,176 placed cells, 67.1% utilization by
sign-off's figure, 272 mm of signal wire, and 37.4 mW at the workload run's
activity (25.2 mW of it in the lane buffers).

3 Next Steps
============

The hold misses are a few picoseconds on scan and port paths, which the
scripted ECO stage closed on an earlier layout (run
2026-12-22-spc_parser-route). The clock-pin slew needs the lane gates'
leaf trees split, and the IR drop needs denser M5 and M6 straps or an M7
connection at the top, since the partition's share is 0.8%. The whole run
of the top waits for its routed layout.

4 Second Run, After the ECO Round
=================================

The finish stage now reads the ECO round's database (commit c8b5f7d). On
the same build root the ECO took 374 s and routed with no violation, and
the flow's extracted report gave +6.0 ps setup at SS and +3.7 ps hold at
FF in every mode. The sign-off command was run whole again::

   signoff run signoff/spc_parser.toml --out OUT

The results of both runs are compared in the following table.

============  =================================  =================================
Check         Before the ECO                     After the ECO
============  =================================  =================================
slack         hold -12.9 ps at SS                pass in every mode and corner
electrical    20 pins over the slew limit; 5     slews pass; 3 ``scan_in`` ports
              ``scan_in`` ports with no buffer   with no buffer
clocks        72.5 ps on 5 clock pins            72.5 ps on 5 clock pins
ir            1.26% VDD, 0.92% VSS               1.25% VDD, 0.92% VSS
record        no recorded run                    no recorded run
============  =================================  =================================

Every other check passed in both runs. Some ``scan_in`` ports drive the
first flop of their chain directly, because the chains are stitched after
the ports were buffered; the ECO round's repair buffered two of the five.
The stitching script must put a buffer behind each scan port.
