CI dry runs
===========

Before a change lands, ``make ci`` is run on a clean clone of its commit to
see that it passes and how long it takes. The machine is often busy with a
flow run at the same time, so the dry runs below say what shared it.

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - steps
     - what else ran on the machine
   * - 6b21946
     - 24 min
     - 14 of 14 passed
     - a detailed route at eight threads
   * - c9236d0
     - 22 min
     - 14 of 14 passed
     - a six-thread job
   * - 88e5f0d
     - 43 min
     - 14 of 14 passed
     - a detailed route at fourteen threads, CI at the lowest priority
   * - e318970
     - 42 min
     - 14 of 14 passed
     - not recorded
   * - 6ff4d5f
     - 51 min
     - 14 of 14 passed
     - two sign-off runs and a repair stage at fourteen threads, CI at lower
       priority
   * - 2b4c85b
     - 30 min
     - 14 of 14 passed
     - the first ``make signoff`` of ``route8`` at twelve threads, CI at the
       lowest priority
   * - 12fe634
     - 28 min
     - 14 of 14 passed
     - nothing
   * - 2a1a1c5
     - 32 min
     - 16 of 16 passed (the framer proof added two steps)
     - the ``make signoff`` of ``route9`` and the ECO revision's release run,
       CI at the lowest priority
   * - fe8e393
     - 17 min
     - 16 of 16 passed
     - the ``make signoff`` of ``route10`` at twelve threads, from its
       placement to its detailed route, CI at priority 10; the flow placed at
       fourteen threads without the metric reports
   * - e408160
     - 17 min (16:59)
     - 16 of 16 passed
     - the repair and final stages of run ``skew1``'s attempt 3 at twelve
       threads, CI at priority 10 with ``HOME`` empty
   * - 5787441
     - 11 min (21:55)
     - 16 of 16 passed
     - the ``make signoff`` of ``route11`` at twelve threads, from its
       synthesis to its clock tree, CI at priority 10 with ``HOME`` empty
   * - f871587
     - 11 min (23:55)
     - 16 of 16 passed
     - nothing, ``HOME`` empty
   * - a2234bf
     - 27 min (05:06)
     - 19 of 20 passed; the spare-gap bad input stopped on ODB-0372 (a
       dont-touch tie net) before the check ran, and was mended in 6b4b443
     - run ``spare1``'s ECO round and metal-only change, run ``spare2`` at
       ten threads and two sign-off runs, CI at priority 10 with ``HOME``
       empty
   * - b1e9936
     - 21 min (07:37)
     - 20 of 20 passed
     - the three sign-off groups of run ``route12`` at five threads each, a
       second sign-off run at five jobs, the timing probes and the pictures
       at two threads, CI at priority 10 with ``HOME`` empty
   * - ca50113
     - 18 min (18:46)
     - 20 of 20 passed
     - the ECO group of run ``route13`` at five threads, CI with ``HOME``
       empty
   * - 22c8fca
     - 16 min (20:07)
     - 20 of 20 passed
     - nothing else, CI with ``HOME`` empty

The times of 88e5f0d to 2a1a1c5 were read again from the clean clones'
logs and build folders (first and last file written). That of 2b4c85b is
30 min (16:57 to 17:27), not the 26 min that was first noted for it. The
clones of 6b21946 and c9236d0 were not kept, so their times are as noted
at the time.

What bounds the time
--------------------

The flow through placement bounds the time. The record ``ci_time.rst`` reads where
it goes and why CI places at fourteen threads without the flow's metric
reports since fe8e393.
