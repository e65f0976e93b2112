==========================
r03 Window of the calendar
==========================

The bench run ``window`` gives one client four adjacent positions in every W
and feeds it from inside one long packet, so that every stuffed position of
that client is a miss. At W = 16 it failed (commit 55e6bfd with the reworked
RTL, bench log line "1 stuff blocks at positions of clients that the switch
kept supplied"). Port traces put the credit refill round trip at about 25 to
28 ns, or about 27 core cycles and 16 to 18 positions at the O1 framer rate.
A start-of-packet beat also needs three credits in hand, two for itself and
one for the second beat of its burst.

The following table gives the seeds that passed at each W, all on the same
RTL.

====== ===============
W      Seeds passed
====== ===============
16     7 of 10
17     8 of 10
18     8 of 10
20     8 of 16
24     12 of 12
32     12 of 12
====== ===============

The specification's rule is therefore W = 24, and the bench checks it at that
value (commit 83dc0ba).
