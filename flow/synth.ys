# Synthesis of the receiver for the LFE5U-85F

# Read the primitive library and the design, listed in files.f
read_slang -f files.f --top prach_top

# Map without the wide-LUT multiplexers. They tie LUT pairs to one slice and take the slice's
# M inputs, which the placer needs for flip-flops that are not fed by their own LUT.
synth_ecp5 -nowidelut -top prach_top -json prach_top.json

tee -q -o stat.txt stat
