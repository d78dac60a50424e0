R13: first whole sign-off of the quadrant
=========================================

``signoff run signoff/mcf_quadrant.toml -j 4 --record`` ran on the layout of
commit 8469f38 (macros side by side, BUFx2 port buffers) and took 58 minutes
beside other work on the machine. It ended::

    SIGNOFF FAIL mcf_quadrant (not signed off): 26 passed; failed: electrical

Every other check passed, the function checks included (bench, coverage,
mutants, gatesim). Some lines of the report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 23 pins over; worst u_entry_table.g_entry[16].u_row_gate.u_icg/SE 0.372 ns (at most 0.32)
    figures: setup_slack_ns=0.038232 hold_slack_ns=0.008811 power_mw=15.332 cell_area_um2=3884.6

The drop was 0.389% (2.72 mV), under the partition's 1.0%. The five SRAMs
counted 2.361 to 2.489 mW each from Liberty, over the 2.0 mW that the
specification asks for (``make check-power-mcf_quadrant``), and 11.95 mW of
the 15.33 mW in all. Since the SRAMs have a typical view only, power and drop
are estimates.

The slew misses were all on ``scan_en``. Both modes hold it by case
analysis, so design-rule repair never saw its net, and its clock-gate loads
in the entry table got 372 ps at SS after detailed routing. The global route
stage now releases ``scan_en`` for its design-rule repair and keeps a fifth of
each slew limit in hand (commit 252e1f5). The rebuilt layout (R14) reads
207 ps on the same pins.

The project's own clock check (``make check-clock-mcf_quadrant``) fails. The
flops' skew is 40.9 ps at SS, within 60.3 ps, but the four mask macros are
clocked 40.6 to 48.4 ps after the flops' mean, over the 30.1 ps bound. Each
SRAM hangs one BUFx12f after the leaf net of its nearest flop. Hung one level
higher, the front end's register file came out 70 ps early. The fast corner
of that check did not run, since make stops at the first failing corner.
