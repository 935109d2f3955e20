# Placement settings of the place-and-route tool

# Seed every global placement with PNR_PLACER_SEED where the build gives one, through the tool's own
# option, so that a floorplan can be judged at several seeds
if {[info exists ::env(PNR_PLACER_SEED)] && $::env(PNR_PLACER_SEED) ne ""} {
    rename global_placement global_placement_unseeded
    proc global_placement {args} {
        puts "global placement at seed $::env(PNR_PLACER_SEED)"
        global_placement_unseeded -random_seed $::env(PNR_PLACER_SEED) {*}$args
    }
}
