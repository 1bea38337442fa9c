// =============================================================================
// state_redraw.svh : random register state on the simulator's request
// =============================================================================

// Every register and memory of the part named by --two-state-module takes a
// new random value drawn from SEED. The run must be started in two states.
`define STATE_REDRAW(SEED) $poppy_redraw(SEED)
