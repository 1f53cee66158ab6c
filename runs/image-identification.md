# Image identification registers

Release 2.1 reads VERSION 0x00020001 and adds BUILD_ID (0x009) and
BUILD_STATE (0x00A) to the global registers (specification, section 12.4).
Both are parameters of readout_top, which `make synth` sets from
`scripts/build_id.py` and `tests/run_top.sh` passes to the testbench as
Verilator `-G` values. The model predicts them from the build_id.json that
`READOUT_BUILD_ID_FILE` names. The checks below were run on commit 2ed651a,
whose rtl/ tree is 0cc47ea24554bfd0900976511bfb8211ad4ea3cf, so BUILD_ID
0x0cc47ea2 and BUILD_STATE 1. The timing of the control unit was measured on
ca4a625, whose global registers and control block are those of 2ed651a.

## 1. Register reads

`tests/run_top.sh registers_global` passes 25 checks, and `make
netlist-smoke` passes the smoke case with 25 checks on the synthesized
netlist (45,505 LUT4, 43,664 TRELLIS_FF) after a Verilator build of 442 s and
a simulation of 222 s. The reads of the RTL record are given below, the
write to BUILD_ID returning status bit 3.

    A 1 108911000 0 0001 00000000 00020001 80
    A 2 114311000 0 0009 00000000 0cc47ea2 80
    A 3 119711000 0 000a 00000000 00000001 80
    A 4 125111000 1 0009 00000000 00000000 88
    PASS registers.build_identification: BUILD_ID 0x0cc47ea2, BUILD_STATE 1 expected by 2 read(s)

The netlist record reads the same three values at 93.1, 98.5 and 103.9 us.
`tests/unit/control/run.sh` passes 104 checks in tb_control, which builds the
control block with BUILD_ID 0xA5C30F96 and BUILD_STATE 2 and reads both
registers before and after a write to each.

## 2. The check seen to fail

The RTL record of registers_global was compared again against a copy of its
build_id.json with BUILD_ID bit 0 inverted, and once without
`READOUT_BUILD_ID_FILE`:

    FAIL registers.accesses: #2 read 0x0009 got status 80 data 214204066 (0xcc47ea2), expected status 80 data 214204067..214204067 mask ffffffff
    24 passed, 1 failed

    FAIL registers.build_identification: READOUT_BUILD_ID_FILE is not set, so BUILD_ID and BUILD_STATE cannot be predicted

The netlist runner makes
the same comparison with another BUILD_ID after every passing case and
reported `PASS smoke: fails against another BUILD_ID (24 passed, 1 failed)`.
In CI, `model/tests/test_identification.py` fails the comparison on another
BUILD_ID, another BUILD_STATE, a wrong VERSION, a missing variable or file
and four malformed files, and `tests/unit/flow/run.sh` fails `build_id.py` on
a git error, a modified tree with `--require-clean` and ignored files under
rtl/ at release.

## 3. Control unit timing

`scripts/control_ooc.sh` now synthesizes `control` with BUILD_ID 0xA5C30F96
and BUILD_STATE 2, so the new read sources are not folded away as zeros. The
run of the parent commit 39bc8e2 has no such registers. Both were placed at
grade 8 and 166 MHz on seeds 1 to 4 with `JOBS=3`, as given in the following
table.

| Commit  | LUT4  | FF    | TRELLIS_COMB | Fmax seeds 1 to 4 (MHz)       |
|---------|-------|-------|--------------|-------------------------------|
| 39bc8e2 | 1,028 | 1,342 | 1,278        | 222.8 / 212.3 / 220.5 / 202.9 |
| ca4a625 | 1,042 | 1,346 | 1,292        | 219.8 / 225.5 / 215.8 / 213.4 |

The two registers cost 14 LUT4 and 4 flip-flops (two more read selects and
their decode), and every seed stays above 166 MHz. The change of the least
figure from 202.9 to 213.4 MHz is placement noise, not a gain.

## 4. Not checked

The grade-7 out-of-context run of the control unit was not repeated. The
Icarus path of `tests/run_top.sh` passes the values with `-P`, which was
tried on a small module only.
