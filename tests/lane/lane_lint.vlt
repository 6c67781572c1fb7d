`verilator_config
// Lint waivers for the lane, all for low bits that a shift drops after an adder

// Guard bits below the halved butterfly result
lint_off -rule UNUSEDSIGNAL -file "*rtl/pab_ifft_stage.sv" -match "*'total'*"
// Bits below 2^14 only round the twiddle product
lint_off -rule UNUSEDSIGNAL -file "*rtl/pab_twiddle.sv" -match "*'total'*"
// The magnitude is the sum shifted right by two
lint_off -rule UNUSEDSIGNAL -file "*rtl/pab_magnitude.sv" -match "*'total'*"
// A trial that fits is below the divisor, so its bit 33 is always 0
lint_off -rule UNUSEDSIGNAL -file "*rtl/pab_divider.sv" -match "*'trial'*"
