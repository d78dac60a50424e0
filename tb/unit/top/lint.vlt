`verilator_config

// The kit's cell models are read as shipped, for the clock gate model only.
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"

// The package holds the sizes of every level, and each unit reads only some of them.
lint_off -rule UNUSEDPARAM -file "*mcf_pkg.sv"
