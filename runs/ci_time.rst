CI time
=======

CI runs ``make test``, which runs ``scripts/run_checks.sh``. We timed a whole CI run from a clean
clone with an empty ``HOME`` (``HOME=$(mktemp -d) bash .ci/run``) once before and once after the
change below. The clones were of commits 9d0b407 (before) and 522cba1 (after) of the branch. Both
runs passed all seven steps, and the mutant draw gave the same verdict for every mutant (24 of 30
and 20 of 20 caught, 6 survivors, 2 proved equivalent).

Other builds ran on the machine during both runs. The mean load average was
8.6 in the first run and 17.6 in the second, on 15 cores, so the second run's own steps ran
slower (the bench compile took 600 s against 528 s).

Where the time went
-------------------

The function step (bench, coverage and mutants under sign-off) took 1,541 s of the 1,695 s. Its
time is three builds of the bench's simulation model, not the runs themselves:

.. list-table::
   :header-rows: 1

   * - phase of the function step
     - before (8 jobs)
     - after (14 jobs)
   * - bench model compile
     - 528 s
     - 600 s
   * - coverage model compile
     - 552 s, beside the bench's
     - 644 s, beside the bench's
   * - mutant model written
     - after the bench compile ended (17:39:12, 3 s after the bench binary)
     - 34 s after the start
   * - mutant model compile
     - 585 s, after the bench's
     - 622 s, beside the bench's
   * - mutant runs and survivor proofs
     - 423 s
     - 569 s
   * - whole step
     - 1,541 s
     - 1,229 s

Each model compile waits almost wholly on one file. The bench's initial process becomes one
C++ coroutine of 163,722 lines (``Vbench_matcher_tb__0.cpp``, 11.9 MB), which one compiler process
takes about 9 minutes to build at ``-O1``. Every call of a task with timing controls is inlined
into it: ``ring_send`` appears 201 times (through ``ring_write``, ``ring_read`` and the resets),
``put_hit`` 65 times, and ``start_scenario`` and ``end_scenario`` 31 times each. With 8 jobs the
bench and coverage compiles (``make -j 4`` each) held every slot, so the mutant model was written
and compiled only after them, and two 9-minute compiles ran in a row.

The bench runs are short. In the first run's bench check they took 0.10 to 1.02 s each and
4.6 s in all:

=================  ========  =============
run                bench     mutant runs
=================  ========  =============
reset_sweep        1.02 s    8 runs, 40.2 s
split              0.85 s    3 runs, 11.1 s
overload           0.65 s    3 runs, 7.5 s
ring               0.50 s
reset              0.31 s
bcr                0.30 s
align              0.29 s
workload           0.15 s
busy               0.15 s    1 run, 0.9 s
latency            0.14 s
backpressure       0.12 s    6 runs, 3.7 s
random, seed 1     0.10 s    21 runs, 17.1 s
=================  ========  =============

The mutant column counts the last run of each mutant (the run that caught it, or ``random`` for
a survivor), which is all that sign-off keeps, so it shows where the runs end rather than their
whole time. The mutant runs took 273 s from first start to last end, and the survivors' proofs
kept the step open until 7 minutes after the mutant model was built. ``reset_sweep`` is the
longest run both in the bench and under mutants.

The six steps after the function step took 153 s in a row (sector flow 29 s, sector early run
35 s, top synthesis with the sector's layout and views 72 s, top early run 15 s, the rest 2 s).

Change
------

* The function step runs with 14 jobs, so the mutant model compiles beside the bench's.
* The other six steps run beside the function step, and the sector's early run beside the top's
  synthesis (it reads only the placed DEF). They took 221 s there in the second run and ended
  long before the function step.
* The report keeps the order and format of the steps and the closing count.

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - matcher-function
     - 1,541 s
     - 1,229 s
   * - four-state
     - 1 s
     - 1 s, beside
   * - sector-description
     - 1 s
     - 1 s, beside
   * - sector-flow
     - 29 s
     - 37 s, beside
   * - sector-early
     - 35 s
     - 40 s, beside
   * - matcher-synthesis
     - 72 s
     - 125 s, beside
   * - matcher-early
     - 15 s
     - 17 s, beside
   * - ``.ci/run`` in all
     - 1,695 s (28.3 min)
     - 1,230 s (20.5 min)

No check, case or run was dropped. ``python3 scripts/ci_times.py build/ci/signoff-matcher`` lists
the compiles and runs of a CI run's function step.

What is left, and proposals
---------------------------

The step is now one bench compile (about 9 to 10 minutes) followed by the mutant runs and the
survivors' proofs. On an idle machine we expect about 17 minutes, but that was not measured. The
aim of 20 minutes was missed by 0.5 minutes in the loaded run. The bench content was not changed
here. These are the proposals:

* Make the bench's timed helpers appear once in the model. A single ring driver process that
  takes packets from a queue and signals their end would replace the 201 copies of ``ring_send``.
  The same holds for ``put_hit`` and the scenario start and end tasks. We tried the simulator's
  pragma that keeps a task apart, on a copy of the bench, and it refuses tasks that touch module
  variables, so the change must be made in the bench's structure. It would shorten all three
  compiles, and every run of ``make bench`` as well. The gain was not measured.
* Give the six survivors their cases (pending rows ``matcher:mutants`` and ``sector:mutants``).
  Each undecided proof runs to its time-out, which ``patience = 3`` triples, and those proofs held
  the step for its last few minutes.
* ``reset_sweep`` steps the release of each reset over 39 and 49 core-cycle offsets, each with a
  ring write, a 300 ns reset and a read. It is the longest run (about 5 s under the mutant model),
  but the runs are spread over 14 jobs, so shortening it would save well under a minute.

Not checked
-----------

* Neither run was on an idle machine, and each run was made once, so the figures carry the load of
  the other builds.
* The effect of 14 jobs on a machine with less memory was not checked. The peak use was not
  recorded.
