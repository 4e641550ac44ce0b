# Synthesis by unit, for the utilization report only

# Keep every instance as its own module. Nothing is optimized across unit
# boundaries here, so the counts are upper bounds of the flat netlist.
read_slang -f files.f --top prach_top --keep-hierarchy

synth_ecp5 -nowidelut -noflatten -top prach_top -json units.json
