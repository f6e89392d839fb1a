# ECO settings of the top

# Keep laypnr's cures against crosstalk off, as in the route stage. There
# they put load_slew buffers on some 5,600 nets into the partitions, piled
# them into the repeater islands and the vertical channels, and overflowed
# the channel by 2,490 tracks. No limit of the sign-off asks for them.
set_signoff_parts -noise_cures 0
