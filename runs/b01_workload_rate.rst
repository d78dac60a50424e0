B01: workload rate against ENTRIES, HOLD_TIME and the number of groups
======================================================================

The first whole run of the testbench on the RTL (commit 581e15d, 24
entries, ``HOLD_TIME`` 12) missed the rate bound of the workload run::

    ERROR t=13293 workload: descriptors per cycle 0.7856 under 0.98
    FIGURE releases_per_cycle 0.7859
    FIGURE partial_release_share 0.1771
    FIGURE dispatches_per_cycle 0.9551
    FIGURE longest_accept_to_free_cycles 5

The release loop kept its budget (5 cycles), and the dispatch port was
nearly full, a sixth of it with partial dispatches. Entries waited for
outputs held by other entries until their hold timers ran out.

Cause
-----

We ran the same workload at other hold times and sizes on copies of the
RTL under ``build/`` (nothing committed), and on the cycle model
(``model/mcf_model.py``). Two causes came out:

- The rate is set by how long an entry lives. A longer hold keeps an
  output idle while its entry waits for the rest of its mask, so the rate
  falls as ``HOLD_TIME`` grows, at every size.
- The workload drew its descriptors from only 32 multicast groups (two
  table rows). Descriptors of different links then often carry the same
  mask and contend for exactly the same outputs. The cycle model with
  masks drawn from a pool shows the same loss.

Two other ideas were tried on the RTL and gave nothing: allocating
entries from a rotating pointer instead of the lowest free entry (0.789
against 0.786 at 24 entries and a hold of 12), and a fixed arbiter order,
which starved entries of high numbers (0.873 at a hold of 8). Neither is
in the design.

Figures
-------

Descriptors per cycle on the RTL, workload run, seed 1:

==========  ======  ======  =========  ======  ======
Groups      32      32      32         256     256
ENTRIES     24      24      32         32      32
HOLD_TIME   12      8       8          12      8
Rate        0.786   0.869   0.952      0.994   1.000
==========  ======  ======  =========  ======  ======

With 256 groups, 32 entries and a hold of 12, a second seed gave 0.984
descriptors and 0.971 releases per cycle, under the bound; a hold of 8 gave
1.000 and 0.998.

Cycle model, releases per cycle, lowest of three seeds (each seed draws
its own set of groups), three cycles of extra latency on the entry
return; the last section of the model's generated table, from
``make model-results``:

=======  =========  ======  =========  ==========
ENTRIES  HOLD_TIME  random  32 groups  256 groups
=======  =========  ======  =========  ==========
24       8          0.985   0.886      0.978
24       12         0.956   0.810      0.936
32       8          1.000   0.944      1.000
32       12         1.000   0.856      0.999
=======  =========  ======  =========  ==========

Decision
--------

``ENTRIES`` is 32 and ``HOLD_TIME`` resets to 8 (commit 44c7dfd). 32
entries also bring the slice to about 115,000 cells (R06), the nearest to
the specification's 112,000. The workload run draws from 256 groups, as
the specification's masks are drawn anywhere in the 64 outputs (commit
fcf355a). After both changes the sign-off command's bench check passed all
twelve runs::

    PASS  bench        16 of 16 items passed, 168 s
    figures: bench_descriptors_per_cycle=1 bench_releases_per_cycle=1
    bench_partial_release_share=0 bench_longest_accept_to_free_cycles=5

Not settled: a traffic mix with few, heavily shared groups still runs
near 0.94 to 0.95 descriptors a cycle at 32 entries. This is listed as a known
weakness, not tested against the bound.
