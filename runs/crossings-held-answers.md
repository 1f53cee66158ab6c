# Crossing check with held answers in the bus master

The crossing check on the routed image of commit 88aa8d4, seed 3, found one
endpoint that it could not classify, a bit of the bus master's status register
whose input mixed the answers of all four clock domains. The other 35 bits of
`access_read_data` and `access_status` took the same mix and passed only
because the check accepted held data by register name.

## Cause and fix

The bus master selected the answer data and error code of the addressed
channel with a mux, and decoded the status from them, in front of one
register on ref_clk. Every endpoint of that register took logic from four
clocks. The bus master now takes each channel's answer data and error code
into its own registers when that channel's synchronized tag moves, and the
mux and status decode act on these registers only.

The check now reads the routed netlist beside the report. Held data is
recognized by structure, as a register whose M input comes straight from a
register of one source clock and whose clock enable is a function of a later
synchronizer stage with a first stage on that same clock. It must arrive
within two destination periods. A synchronizer first stage must feed nothing
but flip-flop data inputs, and a DDR cell reset from another clock needs every
clock of the cell to pass an ECLKSYNCB stopped from the reset's clock. The
name rules for held data and for the DDR reset register were removed.

## Result

The class counts are given in the following table. The first two columns
are the routed image of 88aa8d4 seed 3 (report.json and routed.json of that
run), checked with the check before and after this change. The third is a new
route of 88aa8d4 with only `rtl/control/bus_master.sv` replaced by the one of
commit 750c37e (`make synth`, then `FIRST_RUN=1 scripts/pnr.sh 8 3`), checked
with the check of commit 101ba16. The fourth and fifth are
`scripts/bus_crossings_ooc.sh` (bus master and four targets on five clocks,
out of context, seed 1) with the new bus master and with that of the parent
commit fcc7624.

| Class                        | Old check, 88aa8d4 | New check, 88aa8d4 | New route | Harness, new | Harness, old |
|------------------------------|--------------------|--------------------|-----------|--------------|--------------|
| (a) synchronizer first stage | 1,044              | 1,044              | 1,044     | 16           | 16           |
| (b) held data                | 149                | 114                | 250       | 328          | 192          |
| (c) dual-clock block RAMs    | 37                 | 37                 | 37        | 0            | 0            |
| (d) asynchronous reset input | 55                 | 55                 | 55        | 8            | 8            |
| (e) unsynchronized           | 1                  | 36                 | 0         | 0            | 36           |
| (f) no destination clock     | 8                  | 8                  | 8         | 0            | 0            |

Report lines of the new route:

    (a) synchronizer first stage            1044            3.87           skew 1.13 of 8.00 ns  pass
    (b) held data, synchronized enable       250            1.68               1.68 of 16.00 ns  pass
    (e) unsynchronized crossing                0            0.00                                 pass
    Crossings: 1357 endpoints, 0 unsynchronized, 0 fault(s)

The new route used `--timing-allow-fail` and met every clock (ref_clk
171.97, rx_clk_l 101.79, rx_clk_r 116.96, sort_clk 98.46, tx_clk 127.76 MHz),
with 35,181 flip-flops and 58,028 TRELLIS_COMB against 35,037 and 58,140 at
88aa8d4. Synthesis gives 37,136 LUT4 against 37,248. The route was made for
the crossings only and is no timing sign-off. The placement is shown in crossings-held-answers.png.

In the harness with the new master the worst held arrival is 1.23 ns
against 16 ns, and the check reports 352 endpoints and no fault.

The 36 faults on the image of 88aa8d4 read like this one:

    FAULT unsynchronized several -> ref_clk: ... to control_path.bus_master.access_status_TRELLIS_FF_Q_3.DI
    (logic of several clocks ahead of a register)

The control block alone (the control synthesis and placement commands of
`scripts/control_ooc.sh`, seeds 1 and 2 only) grows from 960 to 986 LUT4 and from
1,140 to 1,284 flip-flops and reaches 191.8 and 181.9 MHz against 181.7 and
192.1 MHz before, all above 166 MHz. It has one clock, so the crossing check
has nothing to classify in it.

## Tests

`tests/unit/control/run.sh` passes all 11 runs, as before the change. The
top-level cases `reset_ref` and `write_in_reset` pass (22 passed, 0 failed
each). `spi_domains` gives 21 passed and 1 failed, the same as at fcc7624:
the failing check reads the time-over-threshold histograms, which are not
built yet and are its listed miss.

## Checks of the check

tests/unit/flow/run.sh runs the check on a good case and on 15 bad ones
written by tests/cases/flow/crossings/make_cases.py, among them a crossing
with no synchronizer, a Gray-bus skew of 8.20 ns against 8.00 ns, held data
enabled by no synchronizer or by one of another clock, logic of two clocks in
front of a register, a missing netlist and a netlist of another run. Each
fails with its own message (52 passed, 0 failed at be5bfa2), and a case file
that differs from its generator fails the run.

## Not checked

The unit tests do not prove that held data is launched no later than its
qualifier. That order is kept by the bus (data one cycle ahead of the tag)
and the bound of two destination periods assumes it. Synchronizers are
still found by the `sync_` and `sync_reset_stages` names, with the first-stage
structure checked.
