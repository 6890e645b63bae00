c7: the workload from every start slot, two and three hand-off entries
======================================================================

The C stepping's workload run had started the stream at one edge and read
0.980. With 24 contexts slots 24 to 27 are never loaded, so the slot at which
the stream starts moves the hand-off buffer's occupancy, the right halves that
find room, and how long each needle's straight pieces hold their path tag. The
workload run was changed to start the stream, after both resets, at an edge of
each chosen slot (edge E, counted from the first edge after ``rst_n`` rises as
edge 1, lies in slot (E - 1) mod 28) and to report the lowest figure. It was
then run with ``+start_slots=all`` on the released two-entry RTL and on the RTL
with three entries, built by Verilator as the sign-off bench check builds it.

.. code-block:: text

    two entries:
    ERROR workload from slot 25: throughput ratio 0.9375 is below 0.95
    ERROR workload from slot 26: throughput ratio 0.9375 is below 0.95
    ERROR workload from slot 27: throughput ratio 0.9375 is below 0.95
    workload: lowest ratio 0.9375 from slot 25 (start edge 82) over 28 slots
    BENCH FAIL
    three entries:
    workload: lowest ratio 0.9728 from slot 7 (start edge 92) over 28 slots
    BENCH PASS

TESTS read 56,581 from every slot, and every word was right in both. A second
seed, which moves the ring phase and the reset's release, gave the same
figures at every slot.

=====================  ===============================  ===============================
Slots                  Two entries: CYCLES, EMPTY,      Three entries: CYCLES, EMPTY,
                       ratio                            ratio
=====================  ===============================  ===============================
0, 1                   68,897, 2,472, 0.958             66,628, 527, 0.991
2, 3, 4                67,358, 1,153, 0.980             67,496, 1,271, 0.978
5, 6                   67,955, 1,666, 0.971             66,968, 819, 0.986
7, 8, 9                68,346, 2,001, 0.966             67,854, 1,577, 0.973
10, 11                 68,157, 1,837, 0.969             66,758, 637, 0.989
12, 13, 14             68,599, 2,219, 0.962             66,504, 423, 0.993
15, 16, 17             67,295, 1,102, 0.981             67,772, 1,511, 0.974
18, 19                 67,097, 932, 0.984               66,709, 600, 0.990
20, 21, 22             67,813, 1,544, 0.973             66,623, 526, 0.991
23, 24                 67,902, 1,621, 0.972             66,508, 427, 0.993
25, 26, 27             70,412, 3,771, 0.938             66,576, 483, 0.992
=====================  ===============================  ===============================

The slots fall into the same 11 groups on both RTLs, and every slot of a group
gives the same run. Slots 2 to 4 give the 0.980 that the single start had
reported. The lowest group with two entries leaves 2,839 more issue slots
empty than the best one. Which unit held the stream in those slots was not
traced. The third entry lifts the lowest slot from 0.938 to 0.973, and the
spread falls from 0.046 to 0.020.

The workload run's default list takes the first slot of each group, 11 starts
in about 17 s, and ``make c-workload-sweep`` takes all 28 in about 43 s and
fails if a slot outside the list gives less. The check failed on the two-entry
bench as above, and on a bench whose default list was cut to slots 0 and 2
(``slot 7 gives 0.8339 tests a cycle, below the 0.8383 of the default start
slots``). A bench that started one edge early failed with ``first intake word
transferred at edge 91, intended edge 92``.

The handoff run's refusal trials sent three ticks, enough to fill two entries,
and failed on the three-entry RTL, because the third tick's first right half
found room. With one tick more than the buffer holds they pass, and they fail
with the room test always true or without its cycle-before term, in the order
trial of the same run (``order: 71 of 304 words arrived`` and ``order: 237 of
304 words arrived``).


The flag run's pair trial also moved with the schedule. Its delays of 11 and 13
cycles had given overflows 14 and 15 edges apart on the two-entry RTL, and gave
37 on the three-entry RTL, so the first sign-off run of c8 failed it (``no pair
of overflows was decided within 15 clk edges, the closest 37 apart``). A sweep
of the delay (``+pair_first=0 +pair_last=360``, ended by the run's watchdog
after 283 trials) gave 8 edges at delays of 8 to 10 cycles and 9 edges at 0 to
5, and none closer. The bench now sends the copy 8 cycles later and at once,
and requires a pair within 9 edges. All twelve runs then passed on the
three-entry RTL.

Not run here: any gate-level run, which the sign-off runs of c8 and v2 took.
