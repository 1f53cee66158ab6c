# ============================================================================
# unit_size.tcl
# Hierarchical synthesis for per-unit cell counts
# ============================================================================
yosys -import

set out $::env(OUT)
set top $::env(TOP)

# Read with one module per instance, named <module>$<instance path>
yosys read_slang -v $::env(CELLS) {*}$::env(RTL) --top $top --keep-hierarchy
yosys hierarchy -top $top

# Unit boundaries stay, helpers inside them are flattened into their parents
foreach module $::env(KEEP) {
    yosys setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Same options as the whole-design synthesis
yosys synth_ecp5 -nowidelut -top $top
yosys tee -q -o $out/stat.json stat -json
yosys tee -q -o $out/stat.txt stat
