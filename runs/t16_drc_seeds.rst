T16: DRC on more seeds of the top's windows
===========================================

The sign-off command runs the DRC deck on a sample of the die's windows
(160 of revision A's 800, 154 of B's 768), and ``--seed`` draws another
sample. On the final layouts of both revisions (T15's, which run H02
rebuilt equal from a clean checkout), ``signoff run signoff/mcf_slice.toml
--only drc --seed N`` ran with seeds 2 and 3 in each revision, each in
its own output folder, beside the session's other runs.

=========  ======  ========  ==========  ====================  =========
Revision   Seed    Windows   Judged      Markers not judged    Time
                             violations  (rules)
=========  ======  ========  ==========  ====================  =========
A          1 (H02) 160       0           377,450 (18)          in H02
A          2       160       0           385,331 (17)          141 min
A          3       160       0           376,677 (18)          123 min
B          1 (H02) 154       0           359,968 (16)          in H02
B          2       154       0           363,782 (15)          67 min
B          3       154       0           358,588 (16)          76 min
=========  ======  ========  ==========  ====================  =========

Seed 1 is the sample of the whole runs. Revision A's seeds ran at the lowest
priority for most of their time, while the release runs and CI took the
machine, hence their times.

Windows were matched by the lower left corner of their via shapes, read
from each window's GDS. The samples overlap: in revision A seeds 2 and 3
share 90 and 84 windows with the default sample and 79 with each other,
so the three cover 295 of the 800 windows (37%); in revision B they share
88, 81 and 77, and cover 282 of 768 (37%).

Every sample has 0 violations of the rules that the command judges. The
markers that it does not judge, as stock blocks break them too, come
from the same rules in every sample (the auxiliary via rules of V2 to V7,
M1.S.2, M4.S.5, M5.W.2, M5.S.5, LIG.S.4-5 and a few dozen of V0.S.1,
LIG.LISD.S.7, M4.S.3 and M4.S.4), with counts that follow the windows
drawn.

Not run: the windows that no sample drew, about 63% of each die.
