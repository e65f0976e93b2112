=============================================
r22 Rebuild from an empty build folder
=============================================

Run r22 builds every stage of the flow again, from synthesis to the
sign-off, in an empty build folder on a new machine, with ``make
signoff`` from a clean clone of the repository. It tests whether the
committed files alone build the run of record (run r21): the machine on
which runs r14 to r21 were built was shut down, and their build folders
went with it. It is the first ``make signoff`` since run r14 in which no
stage was up to date.

The RTL is that of commit e7aef33, frozen. The flow is that of run r21
(commit 1f4c2ea) with three changes that are meant to leave the layout
unchanged:

* every stage and extraction runs on the thread count with which the run
  of record built its database, as the stage logs gave it, and the count
  is part of the stage's stamp (commit f3b2ccc); before, only the
  detailed placement, the tree and the router were pinned, and the other
  stages took ``NUM_CORES``;
* the clock routing and the last routing start their list of pins
  without an access point from the pins on which runs r18 and r20
  stopped (``flow/access_pins``, commit 9d3582b), so that the stopped
  attempts are not repeated;
* the netlist names the RTL files relative to the checkout (commit
  f8719ce). The first start of this run, from commit b6a2104, and a CI
  run from another clone built databases that differed only in 128 wire
  names of the GFP encapsulator that held the checkout's path (every
  cell's master, place and orientation and every net's pins were the
  same); run r21's netlist named the folder in which it was built.

1 Stages
========

The following table gives each stage that has ended, with the figure
that the run of record's record gives for the same stage. The times are
wall-clock on 15 cores, with nothing else running but where noted.

.. The rows are filled in from the stage logs as the stages end.

======================= ========== ====================================== ======================================
Stage                   Time       Run r22                                Run of record
======================= ========== ====================================== ======================================
synthesis               2 min      72,468 cells and 13 macros,            the same (r10)
                                   24,782.7 um2
======================= ========== ====================================== ======================================

2 Not run
=========

* The stages after the last row of the table had not run when this
  record was written; the run goes on in the next session's time, from
  the stamps of the stages that have ended.
