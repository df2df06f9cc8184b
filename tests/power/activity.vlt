`verilator_config

// the bench and its model stay out of the dump, because tracing the bench's
// fork locals stops this verilator with an internal error
tracing_off -scope "tcf_tb"
tracing_off -scope "tcf_model_pkg"
tracing_off -scope "tcf_activity_dump"
tracing_on -scope "tcf_tb.dut*"
