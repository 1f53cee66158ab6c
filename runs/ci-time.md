# CI time

`.ci/run` was timed on a clean clone with an empty HOME and a real build
folder, before the change (fcc7624) and after it (e2b6754, 8aaaa2a and the
merge with the filter and histogram work, fa72645). Every run was confined to
six cores (`taskset -c 9-14`, `nice -n 5`) on the shared 15-core machine,
whose one-minute load average stayed between 12 and 86 from other work. Wall
times are therefore up to five times what the same work takes on idle cores,
and CPU time (user plus system of each check and every descendant it waited
for) is the figure to compare.

    git clone <branch> /tmp/ci-clone && cd /tmp/ci-clone
    HOME=$(mktemp -d) nice -n 5 taskset -c 9-14 .ci/run

## 1. Result

All 20 checks passed in the first three runs. The totals are given in the
following table.

| Run                    | Commit  | Wall (s) | CPU (s) | Mean load, 15 cores |
|------------------------|---------|----------|---------|---------------------|
| Before                 | fcc7624 | 3,499    | 9,073   | 56                  |
| After, cases at nice 5 | e2b6754 | 1,808    | 5,347   | 61                  |
| After                  | 8aaaa2a | 1,393    | 5,368   | 45                  |
| After, merged          | fa72645 | 1,084    | 5,286   | 35                  |

In fa72645 the 21 checks took 18.1 minutes. top-cases failed there, because
design_load, fiber_clusters and spi_domains now pass and are still listed as
expected failures, which the list must drop. Its time is that of a full run,
since every case ran to its end.

The per-check figures are given in the following table, in the order the
checks now start.

| Check              | Before wall | Before CPU | 8aaaa2a wall | 8aaaa2a CPU |
|--------------------|-------------|------------|--------------|-------------|
| synth              | 759         | 749        | 940          | 790         |
| top-cases          | 3,499       | 5,326      | 1,393        | 2,282       |
| pack               | 21          | 21         | 19           | 19          |
| common-unit        | 179         | 356        | 366          | 340         |
| control-unit       | 154         | 206        | 230          | 196         |
| transmit-unit      | 71          | 95         | 112          | 95          |
| pins, pin-cases    | 4           | 4          | 6            | 4           |
| mutants            | 773         | 1,373      | 342          | 681         |
| fiber-filter-unit  | 215         | 305        | 339          | 306         |
| receive-side-unit  | 151         | 218        | 237          | 214         |
| tb-parts           | 100         | 99         | 156          | 114         |
| sorter-unit        | 95          | 93         | 164          | 92          |
| sorter-lane-unit   | 63          | 59         | 105          | 63          |
| io-unit            | 43          | 53         | 90           | 59          |
| model-unit         | 42          | 41         | 64           | 40          |
| link-receiver-unit | 26          | 25         | 25           | 21          |
| hit-decoder-unit   | 25          | 23         | 27           | 23          |
| lint               | 23          | 23         | 37           | 25          |
| flow-unit          | 6           | 5          | 14           | 7           |

In 8aaaa2a the top-level cases were the longest chain. The Verilator build
took 309 s and design_load then 1,074 s of wall time for 474 s of CPU, as the
end of the top-cases log shows.

    simulation times, longest first:
        design_load                 474 s cpu   1074 s wall  exit 0
        design_load_pixel           166 s cpu    596 s wall  exit 0
        reset_rx_r                  114 s cpu    491 s wall  exit 0

The unit checks did the same work in both runs, so their CPU times agree
within the noise of a loaded machine, and their wall times rose with the
load and with running six at a time instead of three.

## 2. Changes

The top-level testbench was built with Verilator's -O2 and the C++ default
-Os. It is now built with -O3 and C++ -O1. Five settings were tried on
bucket_one_link, with identical records from all of them.

| Verilator, C++ | Build CPU (s) | Simulation CPU (s) |
|----------------|---------------|--------------------|
| -O2, -Os       | 217           | 101 to 110         |
| -O2, -O2       | 273           | 68                 |
| -O3, -O2       | 547           | 42                 |
| -O3, -Os       | 361           | 52                 |
| -O3, -O1       | 295           | 45                 |

Over the 20 short cases the simulations went from 5,070 s to 1,999 s of
CPU. The build now runs beside the writing of the stimuli, and the cases
start longest stimulus first, so design_load no longer starts last.

The planted faults ran a baseline of five checks and then four mutants one
after another, after packing. The runner now waits for those five checks in
the same run and takes their result from their status files, which carry a
marker of the run, and it runs the mutants side by side. The flow test
mutate_stale_baseline shows that a status file from another run is not
trusted.

The check runner starts one check per core instead of three at a time,
synthesis first. Every check other than synthesis, packing and the top-level
cases runs at nice 5. In e2b6754 the top-level cases were at nice 5 as well,
and design_load then took 1,418 s of wall time for 505 s of CPU on the loaded
machine, longer than synthesis and packing together, so 8aaaa2a runs them at
the same priority as synthesis. A timeout now ends the whole process group
of the check, because the previous runner killed only the shell and left its
simulators running. The flow tests checks_timeout_ends_group,
checks_after_list and mutate_baseline_reused fail with the previous runner.

Synthesis is unchanged. It gives 38,125 LUT4 before and after.

## 3. What remains

Synthesis and packing form one single-threaded chain of 780 s of CPU, so CI
cannot finish in less than about 13 minutes on any number of cores. Yosys
spends 241 s of its 752 s in memory_libmap, then 103 s in opt_expr and 95 s
in opt_clean (`yosys -d`, fcc7624). A profile of memory_libmap alone shows
most of it in ModWalker::add_cell and its hash tables, which index the whole
flattened design, so the index appears to be built once for each of the 199
memories. Synthesis settings were left alone, because mapping memories before
flattening or dropping FSM extraction would change the netlist.

design_load is the longest top-level case by far, at 474 s of the 2,282 s
CPU of top-cases in 8aaaa2a and 1,257 s before. Its stimulus runs 2,526 us
against 629 us for design_load_pixel, the next longest, and about 1.9 ms of
the difference comes from its register reads (`final_reads: full`), 480
lines of SPI stimulus against 118. After the Verilator build, this one case
sets the length of the top-cases chain, so shortening its final reads in the
case generator would bring that chain down to the build and about 160 s of
CPU.

At a mean load of 45 and above the measured wall time stayed above twenty
minutes (23 minutes in 8aaaa2a), and at 35 it was 18.1 minutes (fa72645).
From the CPU times, idle cores would give about 13 minutes on 15 cores and
about 16 minutes on six, but neither was measured. The unit testbenches still
build with Verilator's default C++ -Os, and common-unit, fiber-filter-unit,
receive-side-unit and control-unit spend 1,100 s of CPU between them.

## 3. Landed head

`.ci/run` on a clean clone of commit 9d938af with an empty HOME, after the
filters, histograms, first-cycle cases and register-map checks joined the
list, gave `Checks: 23 passed, 0 failed` in 881 s wall and 7,289 s CPU at a
load average of 5 to 18. The top-level list (29 cases, 28 passing and
`first_cycle_core` a listed miss) took 881 s and synthesis 765 s, side by
side.

## 4. Release

`.ci/run` on a clean clone of commit d47b9a0 (the RTL of release 21e5a76)
with an empty HOME gave `Checks: 23 passed, 0 failed` in 788 s wall and
7,493 s CPU at a load average of 2 to 13. The top-level list, now 30 cases
with `core_lock_loss_split`, took 721 s and synthesis 772 s, side by side.
The model's unit tests took 522 s against their guard of 1,200 s. An earlier
clean-clone run of ab1d523 at a load of 28 to 35 took 1,167 s.

## At the release 2.0 commit

`make test` on a clean clone of 042a5e1 with an empty HOME and an empty build
folder passed 24 of 24 checks in 431 s wall and 3,995 s CPU on 15 cores, with
a load average of 5 to 13 from the four-state planted-fault run beside it.
The top cases (32, all passing) took 431 s and synthesis and packing ran in
parallel. The same command on 3c0f255 took 545 s and failed one check
(`model-unit`): the committed `burst_one_lane` case lacked the drift keys
that the merged generator writes, and 042a5e1 regenerated it.

## At the release 2.1 commit

`make test` on a clean clone of 7af22f6 with an empty HOME and an empty build
folder passed 26 of 26 checks in 540 s wall and 4,601 s CPU on 15 cores, at a
load average of 8 to 18 while the two release runs synthesized beside it.
The top cases (34, all passing) took 540 s, synthesis 497 s, the model's unit
tests 218 s and the receive-side unit test 182 s. The two new checks are the
SymbiYosys proofs of the register copies (`sorter-copies` and
`receive-copies`).

## At the release 2.2 commit

`.ci/run` on a clean clone of b8727de (the `rtl/` and `tests/` of release 2.2,
358d8bd, with later run records) with an empty HOME and an empty build
folder passed 27 of 27 checks in 453 s wall and 4,162 s CPU on 15 cores, at a
load average of 4 to 15 while the grade-7 release routed beside it. The new
check is the SymbiYosys proof of the histogram's block rule
(`histogram-take`).

## At the release 2.3 commit

`.ci/run` on a clean clone of b6c9381 (release 2.3) with an empty HOME and an
empty build folder passed 27 of 27 checks in 465 s wall and 4,513 s CPU on
15 cores, while grade-7 seed 2 of the release still routed beside it. The
I/O unit check now includes the start-up sequencers' power-up holds and the
planted fault `start_hold_copy`.

## At the release 2.4 commits

`.ci/run` on a clean clone of 1722ac4 (the RTL of release 2.4, b1077c1, with
the corrected crossing check and the miss lists) with an empty HOME and an
empty build folder passed 28 of 28 checks in 506 s wall and 5,469 s CPU on
15 cores. The new check is `resets`, the soft-reset check on the synthesized
netlist (8 s after synthesis), and the top-level cases now include
`reset_pair`. A first run on 45df0b1 failed `framer-equivalence`, whose
miter compared pop in zero time (`runs/soft-reset-assertion.md`); the miter
compares at the clock edge since 286f2e7. On this host `.ci/run` also
installs nothing: rumur, which `make model` needs, is not used by CI and was
installed by hand for the sign-off run.

## At the release 2.5 commits

`.ci/run` on a clean clone of 6a68efa (the first reset copies) with an empty
HOME and an empty build folder passed 28 of 28 checks in 816 s wall and
5,999 s CPU on 15 cores, at a load average of 23 to 28 while both grades of
its release placed beside it. On a clean clone of 254b9d2 (release 2.5) it
passed 28 of 28 in 905 s wall and 6,661 s CPU, beside both release runs and
the sign-off chains (load average 20 to 29); the top cases took 905 s,
synthesis 466 s. Without the runs beside it, release 2.4 took 506 s. The
common unit test now also runs a three-copy reset synchronizer, the netlist
check that its copies stay apart, and that check on a case whose copies
merge.

## At the release 2.6 commits

`.ci/run` on a clean clone of 42486f1 (the first candidate of release 2.6)
with an empty HOME and an empty build folder passed 28 of 28 checks in 938 s
wall and 8,416 s CPU, started as both grades of its release finished routing.
On a clean clone of 8abbbe2, which holds the RTL of release 2.6 (6f71009) and
its records, it passed 28 of 28 in 828 s wall and 7,417 s CPU on an idle host;
the top cases took 828 s and synthesis 441 s. `make test` on the working tree
of 6f71009 beside both release runs passed 28 of 28 in 1,634 s. A first
`make test` on the working tree of 42486f1 failed `receive-copies` only,
because the line of its planted fault had been renamed with the parser's
registered link_up (`runs/receive-ooc-speed7-2.6.md`).
