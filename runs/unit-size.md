# Unit sizes against release 1.0

The second release may change each existing unit by at most a tenth of its
size. `make unit-size` measures this: it synthesizes the base and the head
commit side by side with `scripts/unit_size.tcl` (`read_slang
--keep-hierarchy`, the unit modules kept, `synth_ecp5 -nowidelut`), counts
LUT4, CCU2C, TRELLIS_DPR16X4, TRELLIS_FF and DP16KD per unit and counts the
RTL lines changed in each unit's files. The committed document was written
at head 49e94a8, whose `rtl/` is that of 21e5a76, with Yosys 0.69 on a
15-core host at a load of 12 to 17 from other work:

    make unit-size BUILD=<cache>/unitsize

## Result

Every unit is within its bound, with no change in size or lines, as expected
for identical RTL. Lines of the table printed by the run:

    Unit                             Inst    LUT4  CCU2C   DPR      FF  EBR    Base    Head    Size       Lines  Verdict
    Link receiver                      36   26551   4448   576   23198   36   38903   38903   +0.0%     0/1965   ok
    Hit decoder                        36    1964    512   144    5360    0    3852    3852   +0.0%     0/219    ok
    Sorter lane                         4    6058    104     0    3632   80    6266    6266   +0.0%     0/511    ok
    Register bus and monitoring         1    4451    339    56    3839    9    5465    5465   +0.0%     0/2180   ok
    unit_size: every unit within 10 % of the base

The run times are given in the following table.

| Run | Commits | Synthesized | Wall (s) | CPU (s) |
|-----|---------|-------------|----------|---------|
| First | 21e5a76 against a71ba76 | both, side by side | 212 | 422 |
| Regeneration | 21e5a76 against af4e0bb | head, base from the cache | 231 | 223 |
| Committed document | 21e5a76 against 49e94a8 | head, base from the cache | 240 | 233 |
| Both commits in the cache | 21e5a76 against a71ba76 | none | 0.3 | - |

The cache is keyed by commit hash, so every new head commit is synthesized
again even when its RTL equals that of a cached commit.

The kept boundaries stop optimization across units. At 21e5a76 the units sum
to 45,898 LUT4, 6,231 CCU2C and 42,077 FF against 43,130, 5,650 and 40,528 in
the flat synthesis of `make synth` (`runs/release-1.0-speed8.md`), 6 to 10 %
more. DPR16X4 (900) and DP16KD (130) agree.

## The bound on real history

To see the check fail on real RTL, 9d938af (before the register-bus
restructure) was compared with 21e5a76:

    python3 scripts/unit_size.py --base 9d938af --head 21e5a76

| Unit | LUT-eq. 9d938af | LUT-eq. 21e5a76 | Size | Lines changed | Result |
|------|-----------------|-----------------|------|---------------|--------|
| Link receiver | 35,995 | 38,903 | +8.1 % | 72 of 1,933 | within |
| Read sequencer and lane merge | 4,090 | 4,220 | +3.2 % | 80 of 1,578 | within |
| Fiber cluster filter | 2,399 | 2,421 | +0.9 % | 56 of 605 | within |
| Output framer and transmitter | 1,842 | 1,758 | -4.6 % | 178 of 1,102 | over |
| Register bus and monitoring | 5,481 | 5,465 | -0.3 % | 164 of 2,090 | within |
| Sorter lane | 6,265 | 6,266 | +0.0 % | 0 of 511 | within |

The run ended with

    unit_size: OVER Output framer and transmitter: 178 RTL lines changed of 1102, 16.2% against 10%
    unit_size: 1 bound(s) exceeded

and exit status 1 after 217 s. The sorter lane moved by one LUT-equivalent
with none of its lines changed, because ABC's result depends on the order of
the netlist it is given, which the rest of the design shifts. Such noise is
far below the bound but means a zero change is not guaranteed for unchanged
RTL. The flow self-tests (`tests/unit/flow/run.sh`, 73 passed) fail a unit
over the size bound, a unit over the line bound, a unit that matches no cell,
units whose sum differs from the design total, a missing statistics file and
an RTL file that no unit owns.

## Not checked

The hierarchical netlist was not simulated or packed, since only its cell
counts are used. `read_slang --keep-hierarchy` is marked experimental by its
help text. Flip-flops and block RAMs are listed but not bounded, and the top
level (11 LUT-equivalents of glue) is listed without a bound.

## At the release 2.0 commit

`make unit-size UNIT_HEAD=3c0f255` (base 21e5a76 synthesized afresh, 230 s
wall on a host running two place-and-route releases and CI) wrote the
committed `doc/unit_size.rst` and exited with status 1. Every unit stays
within a tenth of its size, and four units exceed the bound on RTL lines
changed (lines added plus lines deleted):

    Read sequencer and lane merge       1    2949    476    88    1705    0    4220    4429   +5.0%   256/1638   OVER
    Output framer and transmitter       1    1518    178     0    1008    1    1758    1874   +6.6%   140/1176   OVER
    Run control and timestamp           1     695     99     0    1362    0     864     893   +3.4%   159/950    OVER
    Register bus and monitoring         1    4485    343    56    3865    9    5465    5507   +0.8%   255/2180   OVER
    unit_size: 4 bound(s) exceeded

The lines are those of the grade-7 timing fixes (`runs/control-ooc-speed7.md`,
`runs/transmit-ooc-speed7.md`, `runs/sorter-ooc-speed7.md`), which rewrite
enables and decisions into registered forms. Counting a rewritten line once
(the larger of the lines added and deleted in each diff hunk) still leaves
run control at about 14 % and the read sequencer and merge at about 13 %, so
the line bound is a listed miss of release 2.0, while the size bound is met
by every unit.

`make unit-size UNIT_HEAD=042a5e1` (the release 2.0 commit, whose RTL is that
of 3c0f255) gave the same table in 193 s with the base from the cache, and
wrote the committed `doc/unit_size.rst`.
