Runs
====

Each row is a run of ``make place`` from a clean build folder at 8 threads
(run 1 at 6). WNS and TNS are setup figures at the slow corner with ideal
clocks after detailed placement. Hold is not timed before the clock tree, and
no run has been routed, so those columns are empty up to run 8. Run 9's
figures are with propagated clocks after the tree's setup repair, and its hold
is the fast corner's before hold repair. Run 10 is the best of several tree
trials on run 9's database, and its hold is the fast corner's after hold
repair. Run 11's figures are the slow and fast corners after the global-route
stage's repair; its detailed routing did not get past the first iteration
(see its record). Run 12's figures are after the tree stage's repair, and
its overflow is that of the global route, whose repair did not finish.
Run 13's figures are those of the final layout with extracted parasitics,
after one iteration of the router; it began on commit 2105980 and ran from
global route on 1d7d9e3 (see its record). Its sign-off verdict is FAIL. Run 14's figures are those of the
global-route stage after its repair, at the RTL of commit 4128f78, and its
router violations those of one iteration (see its record). Run 15's are
those of the final layout with extracted parasitics, on the RTL freeze of
commit 8f28dff in the frozen outline, routed to the end (20 iterations, one
violation left) and finished without the eco stage; it ran through global
route on ce84930 and from the router on later commits, and its sign-off
verdict is FAIL, with drc and lvs failing only on stale pending rows (see
its record).
Run 16 is the final revision in the same outline; its figures are those of
the global-route stage after repair, run again on commit 02004e3 with the
overflow let through, and its overflow that of the global route (see its
record). Run 17 starts from run 15's scan database with the tree trim of
commit ac3eed1; its global route and router ran on commit 1b52842, its eco
stage on 64dde92, its threshold swaps on fb2869c and its slew buffers on
98ec515, and its figures are those of the final layout with extracted
parasitics, in the flow's own timing (see its record). The sign-off
command judged its layout before the slew buffers at commit 60fbbf1: FAIL,
on one pin's slew in the electrical check alone; it judged the finished
layout at commit 2316550: SIGNOFF PASS, 28 checks passed. Run 18 is the final
revision again, from an empty build folder at 8 threads, to global route,
routed on commit 98ec515 at 12 threads, through the eco stage on 2316550,
its eco fixes on 10a7f5d, and its threshold swaps, slew buffers and
finishing on dd20a76; its figures are those of the finished layout in the
flow's own timing, one corner a session, and its DRC figure is the slew
stage's router's. The sign-off command's whole run on it failed its rtl
check, on a register that synthesis replaced by a constant and the
configuration did not yet list (see its record). Run 19 lays out the
repaired RTL of commit 274d6f2 on both revisions from an empty build folder
at 8 threads; its figures are those of the sign-off command's run on the
base revision's finished layout after the clock buffers' sizing, and its
DRC figure that of the last stage's router. The sign-off command judged the
finished layout before that stage at commit 274d6f2's scripts: FAIL, on the
clock slew at the typical corner alone; it judged the layout after it at
commit e6e061a: SIGNOFF PASS, 27 checks passed (see its record). Run 20
lays out the RTL of commit 9b5b88e; its figures are those of the base's
finished layout in the flow's own timing, one corner a session, which the
sign-off command's run gave too, and its DRC figure that of the last
stage's router. The sign-off command judged that layout at commit 298af88:
SIGNOFF PASS, 27 checks passed (see its record). The base's global route ran
with the useful skew of commit 0b7a09e on the tree database of its second
start from an empty build folder at commit 94e0692 (its first start, at
92788c0, stopped on overflow at global route), its router on 0b7a09e, its
eco stage and threshold swaps on 5cc64bd, its slew buffers on
4e22c06 and its clock buffers' sizing and finishing on 298af88. The final
revision's global route at 92788c0 ended at -43.1 ps with no overflow, its
router left 3 violations and its eco stage -104.4 ps (see its record).
Run 21 is the final revision again, from an empty build folder at 8 threads
on commit 81e7ec4, on a new machine that held none of run 20's databases;
its figures are the tree stage's, with placement-estimated parasitics, and
it ended inside global route (see its record). Run 22 is the final
revision from an empty build folder at 8 threads on commit b863d5b, which
repeats run 21 to the tree stage; its figures are those of the global-route
stage after its repair, and its DRC figure that of its router, which ran to
17 iterations at 12 threads (see its record).
Area is the core area.
Run 2 ran on commit 9581b21 with the ABC script and the responder register of
cda9920 already in the working tree, and run 3 ran on cda9920 itself. Run 6
placed run 5's global placement again with the setup repair of the next
commit, and run 7 added that commit's synthesis change. Both ran at 4 threads.

=====  =======  ========  ==========  ==========  ======  ========  =========  ===========  ==============================
run    commit   stage     WNS (ps)    TNS (ns)    hold    overflow  DRC        core (um2)   record
=====  =======  ========  ==========  ==========  ======  ========  =========  ===========  ==============================
1      9581b21  placed    -509.0      -340.4                0                  79,196       run-01-first-placement.rst
2      9581b21  placed    -79.8       -10.8                 0                  81,519       run-02-delay-mapping.rst
3      cda9920  placed    -123.1      -0.92                 0                  81,714       run-03-step-flags.rst
4      f2177ed  placed    -88.1       -0.198                                   81,714       run-04-finalization-early.rst
5      655bb67  placed    -94.5       -0.317                0                  81,714       run-06-uncapped-repair.rst
6      655bb67  placed    -11.0       -0.024                0                  81,714       run-06-uncapped-repair.rst
7      655bb67  placed    -0.4        -0.0004               0                  80,354       run-07-constants-across-units.rst
8      9275e33  placed    0.0         0.0                   0                  81,324       run-08-second-reading.rst
9      9275e33  cts       -63.0       -0.35       -112.5                       81,324       run-09-first-tree.rst
10     9275e33  cts       -2.2        -0.003      -60.7                        81,324       run-10-tree-trials.rst
11     8cd5011  grt       -25.6       -0.066      5.0     0                    81,324       run-11-first-pass.rst
12     574e441  cts       -192.6      -6.63       1.2     12                   81,324       run-12-second-pass.rst
13     1d7d9e3  final     -79.1       -5.24       -22.8   0         41,389     81,324       run-13-third-pass.rst
14     a54cf25  grt       -0.7        -0.0014     -13.8   0         40,600     81,324       run-14-fourth-pass.rst
15     ce84930  final     -121.4      -16.0       -14.6   0         1          76,150       run-15-frozen-outline.rst
16     02004e3  grt       -193.1      -1.14       3.4     4                    76,150       run-16-final-placement.rst
17     98ec515  final     7.2         0.0         2.0     0         0          76,150       run-17-tree-trim.rst
18     dd20a76  final     3.3         0.0         1.2     0         0          76,150       run-18-final-rebuild.rst
19     274d6f2  final     6.0         0.0         1.1     0         0          76,150       run-19-repaired-rtl.rst
20     298af88  final     5.0         0.0         2.4     0         0          76,150       run-20-resend.rst
21     81e7ec4  cts       -101.0      -19.8       0.3                        76,150       run-21-final-from-empty.rst
22     b863d5b  grt       -43.4       -0.193      -1.6    0         2          76,150       run-22-final-route.rst
=====  =======  ========  ==========  ==========  ======  ========  =========  ===========  ==============================
