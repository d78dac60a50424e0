`verilator_config

// The package holds the sizes of every level, most of which the front end does not use.
lint_off -rule UNUSEDPARAM -file "*mcf_pkg.sv"

// The cell library is read only for the clock gate model and is not linted with the design.
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
