# laypnr's hold repair also pads ends that meet the margin narrowly, which in
# release 1.2 put 609 buffers on 609 tile endpoints where 20 missed: pad only
# the ends that miss the margin
set ::hold_repair_flags {-hold_missed_only}
