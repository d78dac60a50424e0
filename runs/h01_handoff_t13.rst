H01: hand-off views, pin comparison and timing view check on T13's layouts (draft)
==================================================================================

This is a draft on the routed layouts of run T13 (commit 71262c2, the RTL
of the freeze), copied into a build of their own. The record of the final
layouts replaces it. ``make handoff``, the pin comparison, the timing view
check and the project's own checks of ``make signoff`` ran on those copies.
The layouts were not built again, and the sign-off command was not run.

Hand-off views
--------------

``make handoff`` wrote the views of both partitions and both revisions in
under a minute from the routed databases. The top's abstract from the
views rule blocked every layer over the whole die, M7 included, so the chip
could not have routed its crossbar buses in the reserved stripes. The
hand-off abstract now blocks M7 only between the 27 stripes, which it takes
from the routed database's M7 blockages. No M7 pin of the top lies in a
stripe.

==========================  =====================  =====================
Top's abstract, M7          Views rule             Hand-off
==========================  =====================  =====================
Obstructions                one, the whole die     28 bands between and
                                                   beside the stripes
Open for the chip           none                   27 stripes, 110.6 um
==========================  =====================  =====================

Pin comparison
--------------

On the routed layouts (``make compare-pins-route``)::

    compared 1820 signal pins: 816 west, 768 east, 101 south, 135 north
    outline: A 324.000 x 241.920 um, B north edge 12.096 um lower
    PINS PASS: west, east and south pins identical, north pins in the same order and layers

The placed layouts compare the same in CI. On the three cases of
``tests/cases`` the comparison fails (``make compare-pins-bad``)::

    PINS FAIL: east: out_accept[5] y 206.592 against 206.688
    PINS FAIL: south: disp_valid layer M5 against M7
    PINS FAIL: north: order or layer differs from pin 45: [('axil_wdata[1]', 'M5'), ('axil_wdata[0]', 'M7')] against [('axil_wdata[0]', 'M5'), ('axil_wdata[1]', 'M7')]

Timing view check
-----------------

The first wrapper around the top's Liberty view had no derates. Its input
ports agreed with flat timing to within 6 ps, but every output read 30 to
51 ps better at SS and 16 to 25 ps better at FF, as the view's
clock-to-output arcs carry no derate. With the slice's 5% early and late
derates on the wrapper, the differences fell to a few ps. The integration
notes ask the chip to time the view with them.

================================  ==================  ==================
View's slack less flat timing's   Without derates     With derates
(revision A, budgeted ports)
================================  ==================  ==================
Inputs, SS                        -3.6 to +5.6 ps     -4.8 to +4.4 ps
Outputs, SS                       +30.0 to +51.1 ps   -2.9 to +1.0 ps
Outputs, FF                       +16.4 to +25.1 ps   -2.2 to +1.0 ps
================================  ==================  ==================

Part of the report of revision A (``make model-check-mcf_slice``)::

    corner check ports     dir count     flat     view         view-flat  largest at
    slow   setup desc_*    inp   800   +252.2   +253.2     +0.9     +1.0  desc_handle[139]
    slow   setup desc_*    out    16   +144.0   +141.4     -2.9     -2.5  desc_ready[3]
    slow   setup disp_*    out   101   +131.1   +129.8     -1.6     -0.9  disp_valid
    slow   setup out_*     inp   512   +161.5   +161.9     -4.8     +0.5  out_credit[158]
    slow   setup out_*     out   256   +149.2   +147.3     -2.0     -1.6  out_accept_vl[151]
    MODEL PASS: every budgeted port within its budget in the view, and the view at most 8 ps better than flat timing

Revision B passes with -4.2 to +4.0 ps. The scan ports are left out,
since the functional constraints time the CSR chain against core_clk
where the view relates it to csr_clk. The check fails on a view whose
``disp_valid`` arcs are a fifth faster (``make model-check-bad``)::

    MODEL FAIL: slow setup: the view reads disp_valid 180.2 ps better than the flat run
    MODEL FAIL: fast setup: the view reads disp_valid 103.0 ps better than the flat run

Own checks
----------

``make signoff-checks`` with the sign-off runs left out, in 7.6 minutes on
two threads::

    signoff: flat-timing-mcf_slice      PASS  (flat: shift fast session 19 s)
    signoff: flat-timing-mcf_slice_b    PASS  (flat: shift fast session 18 s)
    signoff: scan-check                 PASS  (scan: mcf_slice: 11917 bits compared, 0 wrong)
    signoff: x-check                    PASS  (x_check: 1306 core edges checked, 40 accepts, 2 last dispatches, 0 unknown control outputs)
    signoff: clocks-mcf_slice           PASS  (core_clk insertion 435.6 ps mean, skew 33.0 ps over all sinks with the partitions' insertion)
    signoff: compare-pins-route         PASS  (PINS PASS: west, east and south pins identical, north pins in the same order and layers)
    signoff: 0 of 17 failed

Not run: the sign-off command on any level, the rebuild from a clean
checkout (``make -n signoff`` only), and the views of the RTL with the
fixes of DR-19 and DR-20. The x-check ran on the RTL of this commit, the
other checks on T13's layouts.
