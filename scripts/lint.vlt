`verilator_config
// behavioural cell and macro models are not held to the RTL's lint rules
lint_off -file "*models/*"
