# ---------------------------------------------------------------------------
# views.tcl   Hand-off views of the final layout, one step
# ---------------------------------------------------------------------------

source flow/load.tcl

set step     $::env(VIEW_STEP)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The router's own extraction of run 006 gave 3% more capacitance than
# sign-off's over the chip, and up to 20% more on clock nets. The open
# extractor therefore reads the final DEF with the platform LEFs and
# extracts once with the platform rules, as sign-off does. Each cut layer
# takes sign-off's resistance, in ohms a cut; the router's database holds a
# tenth of these, from the timing estimates. The corners are copies of this
# one file (views.mk).
if {$step eq "parasitics"} {
    foreach lef [list $tech_lef {*}$cell_lefs] { read_lef $platform_dir/lef/$lef }
    foreach master $macro_masters { read_lef [macro_view $master lef .lef] }
    # The ECO rounds read the same parasitics of their own input (VIEW_DEF).
    set def final
    if {[info exists ::env(VIEW_DEF)]} { set def $::env(VIEW_DEF) }
    read_def $result_dir/$def.def

    foreach {layer ohms} {
        Cont     22.0
        Via1     20.0
        Via2     20.0
        Via3     20.0
        Via4     20.0
        TopVia1   4.0
        TopVia2   2.2
    } {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $::env(VIEW_SPEF)
    puts "views: parasitics written to $::env(VIEW_SPEF)"
    exit
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# One corner a session, because with several corners loaded a model takes
# its clock-to-output times from the slow one. The SDC has no driving cell,
# which the model would count into every arc and the top again.
if {$step eq "corner"} {
    set corner $::env(VIEW_CORNER)
    foreach lib $::env(VIEW_LIBS) { read_liberty $lib }

    read_db $result_dir/final.odb
    read_spef $view_dir/${design}_$corner.spef
    read_sdc $::env(VIEW_MODEL_SDC)
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    write_timing_model -library_name ${design}_$corner $::env(VIEW_RAW_MODEL)

    # Flat figures for the model's clock-to-output arcs, which
    # scripts/model_arcs.py rewrites, at these clock transitions (ns) and
    # output loads (pF). The loads take in the 10 pF of the port budgets.
    source scripts/model_figures.tcl
    write_model_figures $::env(VIEW_FIGURES) {0 0.12 0.24 0.48 1.2 2.333} {0 3 7 10 12 15}
    puts "views: $corner model and its figures written to [file dirname $::env(VIEW_RAW_MODEL)]"
    exit
}

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------
# Both netlists leave out the core and pad fillers, the corners and the
# bond pads, which have no logic. The antenna diodes stay, so that every
# pin of the parasitics has its instance.
if {$step eq "layout"} {
    read_db $result_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(CORE_SPACER|CORE_WELLTAP|PAD_SPACER|COVER|ENDCAP)} [$master getType]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $view_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/$design.pg.v
    puts "views: abstract and netlists written to $view_dir"
    exit
}

error "views: unknown step '$step'"
