Runs
====

Each row is one run of the layout flow on the full design. Timing is at the slow corner for
setup and at the fast corner for hold, taken where the column says. Overflow is the global
route's, in tracks over the adjusted capacity after repair. DRC counts the router's violations.
The kit's deck found none on run 8. Cells leave out taps, fill and the
macros. Utilization counts cells, taps and macros over the core.

====  ======  ===============  ================  =========  ========  =========  ========  ===== ======  =====
Run   Record  Stage reached    Timing from       WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC   Cells   Util.
====  ======  ===============  ================  =========  ========  =========  ========  ===== ======  =====
1     01      placement        placement, LEF    +0.181     0         n/a        n/a       n/a   81,070  56%
2     01      placement        placement         -0.591     -12.9     n/a        n/a       n/a   85,265  56%
3     02      global route     global route      +0.225     0         +0.114     3839      n/a   n/a     n/a
4     02      global route     global route      -0.101     -0.1      +0.115     788       n/a   n/a     n/a
5     03      GDS              sign-off          +0.354     0         +0.101     88        0     91,632  57%
6     04      GDS              sign-off          +0.307     0         +0.098     59        0     n/a     57%
7     05      GDS              extraction        +0.213     0         +0.133     67        0     n/a     57%
8     05      GDS              sign-off          +0.303     0         +0.128     0         0     91,302  57%
9     06      GDS              sign-off          +0.367     0         +0.116     0         0     86,671  57%
10    06      GDS              sign-off          +0.355     0         +0.117     0         0     87,088  57%
11    07      sign-off         sign-off, whole   +0.355     0         +0.117     0         0     87,088  57%
12    08      GDS              sign-off          +0.456     0         +0.118     2         0     92,556  58%
13    08      sign-off         sign-off, whole   +0.456     0         +0.118     2         0     92,556  58%
14    09      sign-off         release sign-off  +0.456     0         +0.118     2         0     92,556  58%
15    12      GDS              sign-off          +0.232     0         +0.127     n/a       n/a   91,913  n/a
16    12      GDS              sign-off          +0.169     0         +0.119     n/a       n/a   87,392  n/a
17    12      GDS              extraction        +0.028     0         +0.127     n/a       n/a   89,811  n/a
18    12      GDS              extraction        +0.023     0         +0.126     n/a       n/a   88,656  n/a
19    12      GDS              sign-off          +0.146     0         +0.120     n/a       n/a   88,124  n/a
20    12      GDS              sign-off          +0.200     0         +0.103     n/a       n/a   86,148  n/a
21    12      GDS              extraction        +0.013     0         +0.110     1         n/a   88,454  57%
22    13      sign-off         sign-off, whole   +0.264     0         +0.113     1         0     88,454  57%
23    13      sign-off         release sign-off  +0.264     0         +0.113     1         0     88,454  57%
24    10      GDS              sign-off          +0.350     0         +0.113     1         0     87,924  57%
25    14      ECO, routed      n/a               n/a        n/a       n/a        n/a       18599 n/a     n/a
26    14      ECO, routed      n/a               n/a        n/a       n/a        2112      58    n/a     n/a
27    14      ECO, filled      extraction        -24.789    n/a       n/a        n/a       0     89,012  n/a
28    14      ECO, filled      extraction        -2.856     n/a       n/a        n/a       0     n/a     n/a
29    14      ECO, filled      extraction        -0.422     -16.4     +0.104     n/a       0     89,704  n/a
30    14      ECO, filled      sign-off          -0.009     n/a       n/a        n/a       0     89,423  n/a
31    14      ECO, filled      sign-off          -0.106     n/a       +0.113     n/a       0     89,841  n/a
32    14      ECO, filled      sign-off          -0.044     n/a       +0.113     n/a       0     89,513  n/a
33    14      ECO, filled      sign-off          -0.093     n/a       +0.113     n/a       0     89,435  n/a
34    14      ECO, stopped     n/a               n/a        n/a       n/a        n/a       n/a   n/a     n/a
35    14      ECO, filled      sign-off          -0.009     n/a       +0.113     n/a       0     89,828  n/a
36    14      ECO, filled      sign-off          -0.060     n/a       +0.113     n/a       0     89,437  n/a
37    14      ECO, filled      extraction        +0.009     0         +0.110     n/a       0     90,228  n/a
38    14      ECO, filled      extraction        -1.083     -60.0     +0.110     n/a       0     89,541  n/a
39    14      ECO, filled      sign-off          +0.079     0         +0.113     n/a       0     89,496  n/a
40    14      sign-off         sign-off, whole   +0.079     0         +0.113     n/a       0     89,496  57%
41    14      sign-off         release sign-off  +0.079     0         +0.113     n/a       0     89,496  57%
42    15      ECO, stopped     global routes     -1.520     -25.8     +0.114     n/a       n/a   89,742  n/a
43    15      ECO, stopped     global routes     +0.384     0         +0.114     n/a       46    89,718  n/a
44    15      ECO, stopped     global routes     -4.362     -384.6    +0.114     n/a       n/a   89,920  n/a
45    15      ECO, routed      extraction        -4.722     -306.7    +0.110     n/a       0     89,678  n/a
46    15      ECO, stopped     extraction        -2.445     -94.1     +0.110     n/a       1377  89,718  n/a
47    15      ECO, stopped     extraction        -1.858     -14.4     +0.110     n/a       0     89,726  n/a
48    15      ECO, filled      extraction        -0.038     -0.093    +0.110     n/a       0     89,740  n/a
49    15      ECO, stopped     extraction        -0.762     -14.2     +0.110     n/a       1763  89,725  n/a
50    15      ECO, filled      sign-off          +0.050     0         +0.113     n/a       0     89,740  n/a
51    15      sign-off         sign-off, whole   +0.050     0         +0.113     n/a       0     89,740  57%
52    15      sign-off         release sign-off  +0.050     0         +0.113     n/a       0     89,740  57%
53    15      ECO, stopped     extraction        -0.399     -6.692    +0.110     n/a       1545  89,727  n/a
54    15      sign-off         release sign-off  +0.050     0         +0.113     n/a       0     89,740  57%
55    16      metal, routed    extraction        -1.940     -2.035    +0.110     n/a       0     89,740  n/a
56    16      metal, routed    extraction        -2.309     -2.427    +0.110     n/a       0     89,740  n/a
57    16      metal, routed    extraction        -0.673     -0.771    +0.110     n/a       0     89,740  n/a
58    16      metal, routed    extraction        -1.454     -1.563    +0.110     n/a       0     89,740  n/a
59    16      metal, routed    extraction        -1.125     -1.229    +0.110     n/a       0     89,740  n/a
60    16      metal, routed    extraction        -0.767     -0.862    +0.110     n/a       0     89,740  n/a
61    16      metal, routed    extraction        -0.038     -0.086    +0.110     n/a       0     89,740  n/a
62    16      sign-off         sign-off, whole   +0.050     0         +0.113     n/a       0     89,740  57%
63    16      sign-off         sign-off, whole   +0.050     0         +0.113     n/a       0     89,740  57%
64    16      sign-off         release sign-off  +0.050     0         +0.113     n/a       0     89,740  57%
65    16      sign-off         release sign-off  +0.050     0         +0.113     n/a       0     89,740  57%
66    17      GDS              extraction        +0.023     0         +0.103     n/a       n/a   87,691  n/a
67    17      GDS              extraction        +0.002     0         +0.130     n/a       n/a   88,523  n/a
68    17      GDS              extraction        +0.013     0         +0.123     n/a       n/a   87,634  n/a
69    17      GDS              sign-off          +0.252     0         +0.116     n/a       0     87,512  n/a
70    17      GDS              global routes     -0.803     -41.9     +0.091     n/a       n/a   90,860  n/a
71    17      GDS              sign-off          +0.241     0         +0.120     n/a       n/a   87,936  n/a
72    17      GDS              sign-off          +0.249     0         +0.082     n/a       n/a   86,827  n/a
73    17      GDS              sign-off          +0.241     0         +0.081     n/a       n/a   86,810  n/a
74    17      sign-off         sign-off, whole   +0.241     0         +0.081     n/a       0     86,810  57%
75    17      sign-off         release sign-off  +0.241     0         +0.081     n/a       0     86,810  57%
====  ======  ===============  ================  =========  ========  =========  ========  ===== ======  =====

Runs 3 to 6 share the placement of run 2. Runs 7 and 8 were placed again with the wider soft
blockage of record 05, and run 8 also has the smaller layer adjustments. "Placement, LEF" is
the wire model that the placement stages used before run 2. Clocks were ideal in runs 1 and 2.
Runs 9 and 10 start from synthesis of the RTL with the plan's macro names. Run 11 is the whole
sign-off of run 10's layout, in which the kit's DRC and LVS were also clean. Run 12 holds every macro
input pin to 0.5 ns of slew, which moved the placement, and its slack was
taken from sign-off's timing checks alone. Run 13 rebuilt run 12 from a clean
clone, byte for byte, and is its whole sign-off. Run 14 is the release sign-off
of Release 1.0 from a clean clone, with the same layout. Record 11 times the
layout of run 14 again for the hand-off views and the worst-path report, and
builds no layout.

Runs 15 to 21 change the flow for the second release (record 12). Run 15
prices placement wires as sign-off extracts them and repairs setup at
placement with the tree's expected cost. Run 16 adds synthesis at high
effort, run 17 the RTL with the shared clock gates of record 10, and run 18
the stronger gate cell. Run 19 gave placement's spare slack back for area,
run 20 added a skew bound of 0.3 ns to that, and run 21 is the flow as kept,
with the skew bound and without giving slack back. Their overflow and
utilization were not kept, and the slack of runs 17, 18 and 21 is the flow's
extraction, which reads about 0.2 ns below sign-off. Run 22 is the whole
sign-off of run 21's layout, and run 23 the release sign-off of Release 1.1
from a clean clone, with the same layout.
Run 24 came before runs 17 to 22 but is numbered after them: it is the RTL
with the clock gates of record 10 on the flow of Release 1.0, with its slack
and power taken from sign-off's slack and power checks alone.

Runs 25 to 39 are the functional ECO of Release 1.2 (record 14), each from
Release 1.1's final layout and each a run of the ECO stage alone. Their
overflow is the incremental global route's, and the cells are those of the
stage's last report. Run 30's sign-off slack is before the patch read the
start layout's own netlist, so its layout failed equivalence. Run 37 met
timing and went over the cell area goal. Run 39 is the ECO as kept, run 40
its whole sign-off with ``--record``, and run 41 the release sign-off of both
configurations from a clean clone, which rebuilt run 39's layout byte for
byte.

Runs 42 to 50 are the ECO of Release 1.3 (record 15), each a run of the ECO
stage alone from Release 1.1's final layout, with every start net that the
change does not need held. Their numbers are attempts 1 to 9 of record 15.
Runs 42 to 44 stopped at global routes or in the first routing session, and
run 46 and run 49 in a later routing session, whose router violations are
given. Run 48 is the stage before it kept the best round, and it ended on the
same layout as run 50, the ECO as kept. Run 51 is run 50's whole sign-off
with ``--record``, and run 52 the release sign-off of both configurations from
a clean clone, which rebuilt run 50's layout byte for byte.
Run 53 is attempt 10 of record 15, the stage with keep-out rings round the
held trunk wires, which stopped in round 2's routing session; its slack is
round 1's. Run 54 is the release sign-off again, from a clean clone of
commit ``052343b``, whose ECO stage removes its round files once read: it
rebuilt run 50's layout byte for byte.
Runs 55 to 61 are Release 1.4's stage on Release 1.3's final layout (record 16), each routing
only the changed nets with every other net held. Runs 55 to 60 are the six changes that make
``STATUS[1]`` (``eco/metal/attempts``), and run 61 the change that the release keeps, the
revision in ``ID`` alone; their slack is the stage's own extraction, which reads the start at
-0.038 ns. Run 62 is the first whole sign-off of run 61's layout: its frozen check held the nine
layers that the change touches, which its configuration then named, and DRC and LVS found no
GDS, which a second run of the stage had removed. Run 63 is the whole sign-off with
``--record``, SIGNOFF PASS. Run 64 is the release sign-off from a clean clone of commit
``aadf5a8``, stopped after Release 1.4's sign-off passed because CI of that commit had failed.
Run 65 is the release sign-off of commit ``a1e2e2f``, stopped after the sign-offs of Release 1.4
and 1.1 passed, as Release 1.3's began.
Runs 66 to 73 are Release 1.5 (record 17), each a run of the whole flow from synthesis. Run 66
is the RTL with the changes of Releases 1.2 and 1.4 and the meter as it was, run 67 adds the
three mends, and run 68 synthesis with the best of four tries. Run 69 adds the 24 spare groups,
and its sign-off slack, router violations and cell area come from sign-off's layout and slack
checks. Run 70 kept every port buffer from repair and is given at global routes. Run 71 held
only the input ports' nets, run 72 also moved the inputs' buffers to their pins, and run 73
moved both clock roots to their pins; their slack is sign-off's slack check. Run 74 is the whole
sign-off of run 73's layout with ``--record``, and run 75 the release sign-off from a clean clone
of commit ``147afdb``, which rebuilt run 73's layout byte for byte.
