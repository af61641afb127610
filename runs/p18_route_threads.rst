P18: P17's detailed routing at twelve threads
=============================================

The whole sign-off of both revisions runs A's and B's detailed routing one after
the other, since B starts from A's final database, and each peaks near 25 GB,
so two cannot run side by side on this machine. At eight threads the stages of
P17 and B02 add up to 6.5 to 7 hours. P18 ran P17's detailed route stage again,
from a global routing database that the stages of commit ed928a1 had rebuilt
byte for byte equal to P17's, with ``ROUTE_THREADS=12`` and nothing else
changed, to measure the time and to see whether the result depends on the
thread count.

The violations after every pass equal P17's:

=====  ==========  ===========  ===========
pass   violations  P17 minutes  P18 minutes
=====  ==========  ===========  ===========
0          28,755         21.1         14.7
1           5,379         29.5         20.8
2           4,694         19.7         14.1
3             423         12.6          7.5
4             204          2.3          2.0
5             127          3.0          2.5
6             123          3.1          2.3
7             122          3.0          2.3
8             103          3.4          3.3
9             100          2.6          2.2
10             89          6.2          5.0
11             70          5.9          5.0
12             32          5.5          5.2
13             31          4.2          3.4
14             31          3.8          2.9
15             15          3.0          3.4
16             13          1.5          1.9
17             11          6.3          5.6
18              6          0.9          0.8
19              6          0.8          0.7
20              5          0.6          0.6
21              5          0.4          0.4
22              1          7.5          4.6
23              1          0.5          0.5
24              1          0.2          0.1
25              1          2.4          1.7
26              1          0.3          0.2
27              0          3.3          2.3
=====  ==========  ===========  ===========

=========================  ==============  ==============
figure                     P17, 8 threads  P18, 12 threads
=========================  ==============  ==============
detailed routing            2 h 34 min      1 h 56 min
passes to no violation      28              28
peak memory                 25.8 GB         27.8 GB
setup at SS (extracted)     +8.8 ps         +8.8 ps
hold at SS / FF             +18.2 / +1.5    +18.2 / +1.5
=========================  ==============  ==============

The routed database is byte for byte equal to P17's, so the router's result
does not depend on the thread count here, and the per-pass work scaled by 0.76
on the whole (0.69 in the first four passes, less in the short ones). The
extracted SPEF files differ only in their text, and give the same timing. At
twelve routing threads A's route stage saves about 37 minutes, and B's, by the
same factor, about 20; the whole sign-off of both revisions would then take
about 5.5 to 6 hours by these stage times. Not run: the other stages.
