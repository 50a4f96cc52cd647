# Hand-off views of the final layout, one kind a session: VIEW is liberty (for the corner whose
# libraries VIEW_LIBS gives), sdc (for the mode whose constraints VIEW_SDC gives) or lef

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/6_final.odb

switch $::env(VIEW) {
    liberty {
        # One corner a session, because with several loaded the fast model gets the slow
        # clock-to-output. The constraints have no driving cell, whose delay the model would
        # otherwise add to every arc from an input.
        read_spef $::env(FLOW_RESULTS)/6_final.spef
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name $::env(VIEW_NAME) -cell_name [current_design] $::env(VIEW_OUT)
    }
    sdc {
        read_spef $::env(FLOW_RESULTS)/6_final.spef
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        write_sdc $::env(VIEW_OUT)
    }
    lef {
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
    }
    default {
        utl::error FLW 971 "views: unknown view '$::env(VIEW)'"
    }
}
