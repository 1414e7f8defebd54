CI time
=======

``make ci`` holds every landing to the sign-off command's lock, design,
bench, coverage and mutants checks at both levels, and takes the slice and
the top through placement for the flow's own checks, the equivalence proof
of the placed slice and the early sign-off of both levels. At commit
``52353ec`` these ran one after another, and ``.ci/run`` on a clean clone
took 31 min 36 s. Of that, the top's sign-off checks took 997 s and the
slice's 274 s.

Parts
-----

We first timed each step with the peak of the summed memory of its
processes, on a clean build folder. The flow's steps ran one after another,
beside the top's sign-off checks, and the slice's checks ran beside the
top's. The machine was also shared with other layout and sign-off runs
throughout (load 9 to 19 on 15 cores), so every time here is longer than on
an idle machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time (s)
     - Peak memory (GB)
   * - Top: lock, design, bench, coverage, mutants
     - ``-j 4``
     - 1539
     - 16.9
   * - Slice: lock, design, bench, coverage, mutants
     - ``-j 4``
     - 725
     - 4.5
   * - Slice synthesis, floorplan, scan swap, placement
     - 4
     - 100
     - 0.7
   * - Slice early sign-off (six timing runs at once)
     - default
     - 296
     - 4.5
   * - Top early sign-off on its netlist
     - default
     - 116
     - 3.3
   * - Placement and floorplan checks and their bad inputs
     - 4
     - 27
     - 0.3
   * - Equivalence of the placed slice
     - 4
     - 39
     - 1.6
   * - Slice detail placement and views, top synthesis to detail placement
     - 4
     - 113
     - 1.0
   * - Scan and four-state bad inputs
     - 2
     - 38
     - 1.7
   * - Withdrawn-macro check
     - 1
     - 33
     - 0.1

The flow's steps add up to 751 s. The slice's early sign-off is the
longest of them, and it needs only the placed slice.

Critical path
-------------

The top's mutants check sets the time. Before its first mutant runs, the
command builds a proof model of the whole top (eight slices) in one
single-threaded synthesis run, with a second one of the same size for its
set-aside analysis beside it:

.. code-block:: text

   proof.log:  time: 455.22s, user: 423.71s, system: 33.79s, MEM: 8600.68 MB peak
   spread.log: time: 394.07s, user: 363.18s, system: 30.22s, MEM: 8442.21 MB peak
   Time spent: 60% 41x opt_expr (309 sec), 19% 1x techmap (97 sec), ...

The first mutant ran 11.8 minutes after the start. Each mutant is then
proved and simulated, as many at once as ``-j`` allows. Survivors and
mutants proved equal go through further proofs of up to about a minute
each, and the mutants drawn in their place follow them one after another.
This phase took 13.8 minutes at ``-j 4``, 13.6 minutes at ``-j 4`` under a
heavier load, and 14.3 minutes at ``-j 8`` in the whole sign-off run T19,
so it is bound by that chain and by the load more than by threads. In the
sequential CI run of ``52353ec`` the whole check took 997 s, which puts
the phase at about 7 minutes on a quiet machine.

The two proof models hold 17 GB together for about 8 minutes, whatever
``-j`` is. In our runs the slice's were 1.1 GB each and took under a
minute.

Change
------

``make ci`` now runs three parts side by side under ``make -k -j 3``, each
to its own log under ``build/ci/``. It prints both sign-off logs, the
flow's verdict lines and make's error lines, and one summary line per part
with its verdict and time. Threads are pinned:

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - Reason
   * - Top sign-off checks
     - ``-j 8``
     - the critical path; its mutant runs use every thread they get
   * - Slice sign-off checks
     - ``-j 3``
     - ends before the top
   * - Flow and both early runs
     - two jobs of 3
     - the slice's early run needs three timing runs at once to stay off
       the critical path, and the job beside it runs short steps

The early runs now take ``-j`` from ``THREADS``. Before, each started all
six timing runs at once, whatever the part was given. The withdrawn-macro
check runs after the other flow checks, so that it still reads every
netlist and layout that CI builds.

The first clean run with ``make -j`` stopped in the flow. The scan bad
inputs name each level's ``4_place.log`` as a prerequisite, which had no
rule and was looked for before placement had written it:

.. code-block:: text

   make[3]: *** No rule to make target 'build/rxe_slice/4_place.log', needed by 'sim-cases'.

A stage's log now comes with its database. That run still finished both
sign-off parts, reported them as passed, and failed the whole, as ``-k``
should.

Mutant and coverage runs
------------------------

We found no setting that shortens either check without weakening it. The
counts (30 mutants over all modules and 20 in control logic) and the bars
are locked. ``[[mutants.keep]]`` and ``[[coverage.exclude]]`` take RTL out
of the checks, and ``--seed`` gives another draw. The command derives each
run's CPU limit from the baseline runs and orders the runs itself. Both
checks therefore run as configured, and what changed is that nothing else
in CI waits for them and that they get the threads.

Results
-------

Each part of the new ``make ci`` was also run alone on a clean clone with
its pinned threads. Busy cores and memory are sampled every 5 s over the
part's processes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Threads
     - Load
     - Time
     - Peak memory (GB)
     - Busy cores, mean and peak
   * - Top sign-off part alone
     - ``039b523``
     - 8
     - 5 to 26
     - stopped at 1268 s
     - 16.6
     - 3.1, 7.8
   * - Slice sign-off part alone
     - ``ed1df05``
     - 3
     - 12 to 19
     - 984 s
     - 3.4
     - 1.7, 3.2
   * - Flow part alone
     - ``ed1df05``
     - two jobs of 3
     - 11 to 17
     - 678 s
     - 3.7
     - 2.3, 5.4
   * - Whole CI, threads scaled to 4, 2 and two jobs of 1
     - ``b6d785a``
     - 8
     - 17 to 33
     - 30 min 35 s, flow failed
     - 19.4
     - not kept
   * - Sequential CI
     - ``52353ec``
     - default
     - not recorded
     - 31 min 36 s
     - not recorded
     - not recorded

In the top's run at ``-j 8`` the proof model took 578 s and the first
mutant ran 12.6 minutes after the start. All 51 mutants and replacements
had run after 20 minutes. The run was then stopped in the survivors' last
proofs, because the other runs on the machine had left under 5 GB of
memory free. Its bench check took 140 s and its coverage 165 s, against
254 s and 269 s at ``-j 4``.

Together the three parts peak at about 24 GB, when the top's proof models
meet the flow's early runs, and their mean busy cores add up to about 7.

Not checked
-----------

The whole ``.ci/run`` at the pinned threads was not run: the machine never
had the 14 cores and 24 GB free while these runs were made, and the top's
part alone was stopped short of its end. On an otherwise idle machine we
expect CI to take about as long as the top's part, which took 997 s in the
sequential run of ``52353ec``, so about 17 minutes with the clone, the
package step and the platform copy. That figure is an estimate until a run
on an idle machine confirms it.

Whole CI on an idle machine
---------------------------

``.ci/run`` ran whole on a clean clone of commit ``cc8af52`` (the design
and flow of the release commit ``df74998``, with documents changed), with
an empty HOME and an empty build folder, on a machine that ran nothing
else. It passed in 9 min 8 s (``/usr/bin/time``: 9:07.53 wall clock; the
largest single process held 8.8 GB):

.. code-block:: text

   ci-signoff-top     PASS   544 s  build/ci/ci-signoff-top.log
   ci-signoff-slice   PASS   343 s  build/ci/ci-signoff-slice.log
   ci-flow            PASS   244 s  build/ci/ci-flow.log

This confirms the estimate of "Not checked" above: the top's sign-off part
sets the time, and CI is within its 20 minutes.

CI with the ECO's configuration
-------------------------------

Release 1.1 adds a fourth part, the ECO configuration's lock, design, bench,
coverage and mutants on the patched copy, and the ECO's early sign-off in
the flow part. The two tops' parts take 5 threads each, the slice's 2 and
the flow's 3. ``.ci/run`` ran whole on a clean clone of commit ``106e35f``
with an empty HOME and an empty build folder, while a sign-off run in parts
of the ECO's top used about two more cores on the same machine. It passed in
12 min 12 s (``/usr/bin/time``: 12:11.68 wall clock):

.. code-block:: text

   ci-flow            PASS   397 s  build/ci/ci-flow.log
   ci-signoff-eco     PASS   726 s  build/ci/ci-signoff-eco.log
   ci-signoff-slice   PASS   567 s  build/ci/ci-signoff-slice.log
   ci-signoff-top     PASS   729 s  build/ci/ci-signoff-top.log

The two tops' parts set the time, and CI stays within its 20 minutes. The
run was not repeated on an idle machine.

``.ci/run`` ran again on a clean clone of commit ``90420a1`` with an empty
HOME and an empty build folder, at lowered priority (``nice -n 10``) while
C9's layout build used 8 threads for its first 8 minutes. It passed in
14 min 32 s (872 s, from the shell's clock):

.. code-block:: text

   ci-signoff-top     PASS   868 s  build/ci/ci-signoff-top.log
   ci-signoff-eco     PASS   864 s  build/ci/ci-signoff-eco.log
   ci-signoff-slice   PASS   715 s  build/ci/ci-signoff-slice.log
   ci-flow            PASS   486 s  build/ci/ci-flow.log

It stays within the 20 minutes beside that load; the 12 min 12 s above
remain the figure of record.

CI of release 1.2
-----------------

Release 1.2 drops the ECO's part: CI judges ``rxe_slice`` and ``rxe_top``
as for release 1.0, in three parts (the top's sign-off part 8 threads, the
slice's 3, the flow's 3). ``.ci/run`` ran whole on a clean clone of commit
``4a9f1e0`` (the build inputs of release 1.2) under ``env -i`` with an empty
HOME and an empty build folder, at lowered priority (``nice -n 10``) while
the release run C10 used 8 threads on the same machine. It passed in
13 min 49 s (829 s, from the shell's clock):

.. code-block:: text

   ci-flow            PASS   299 s  build/ci/ci-flow.log
   ci-signoff-slice   PASS   423 s  build/ci/ci-signoff-slice.log
   ci-signoff-top     PASS   826 s  build/ci/ci-signoff-top.log

The top's part (its mutants) sets the time. In that clone, outside this
checkout's folder, the ``lock`` check had no locked set to compare and was
not applicable; it passes on this checkout. The run was not repeated on an
idle machine.

``.ci/run`` ran again on a clean clone of commit ``a962fb2`` (release 1.2
with its record and documents) under ``env -i`` with an empty HOME and an
empty build folder, on an otherwise idle machine. It passed in 11 min 42 s
(702 s, from the shell's clock):

.. code-block:: text

   ci-signoff-top     PASS   700 s  build/ci/ci-signoff-top.log
   ci-signoff-slice   PASS   318 s  build/ci/ci-signoff-slice.log
   ci-flow            PASS   226 s  build/ci/ci-flow.log

CI of release 1.3
-----------------

``.ci/run`` ran on a clean clone of commit ``9ddcfcc`` (release 1.3 with
its record and documents) beside this checkout, under ``env -i`` with an
empty HOME and an empty build folder, on an otherwise idle machine. It
passed in 14 min 52 s (892 s, from the shell's clock; 8.8 GB at most in
one process):

.. code-block:: text

   ci-flow            PASS   292 s  build/ci/ci-flow.log
   ci-signoff-slice   PASS   453 s  build/ci/ci-signoff-slice.log
   ci-signoff-top     PASS   887 s  build/ci/ci-signoff-top.log

The top's part is 187 s longer than for release 1.2 on an idle machine
(700 s). The bench run ``core_reset`` now opens with 90 register accesses
met by a core reset, and the ``mutants`` check runs the bench again for
its mutants; we take that to be the cause, but did not time the parts of
the check. In this clone the ``lock`` check found the
locked set and passed.
