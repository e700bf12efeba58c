// The configuration of the RTL lint (tests/lint/lint.py): the warnings of -Wall that the
// RTL keeps, each with its reason. Any other warning fails the lint.
`verilator_config

// est_store.sv holds the read crossbar's output lane, module read_lane, after est_store itself.
lint_off -rule DECLFILENAME -file "*rtl/est_store.sv" -match "*'read_lane'*"

// The rotation travels with the read pipeline; its last stage is not read, since the rotation is
// applied one stage earlier. Synthesis removes the unread bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/est_store.sv" -match "*Bits of signal are not used: 'load_rot_q'*"
