# ==============================================================================
# eco1_map.tcl : ECO 1's logic on the spare cells (specification, section 14.2)
# ==============================================================================
# Sourced by eco1.tcl. Existing nets are named by the synthesized instance
# that drives them in release 1.4's final netlist; a missing one stops the
# ECO. The spare flops give their value on QN only.

# ------------------------------------------------------------------------------
# Nets of release 1.4
# ------------------------------------------------------------------------------
# Only nets routed on M1 to M4 are tapped. The gates' enables, the compute
# clear, the copy's reset term and the old irq net reach M5 and above, so
# their inputs or their complements stand in (specification, section 14.2).

# compute domain
set counting_n    [eco_net _06167_ Y]
set capture_n     [eco_net _09556_ Y]
set link_clear_n  [eco_net {u_cdc.u_sync_fabric_reset.sync_out$_DFF_P_} QN]
set core_reset_n  [eco_low_copy {u_reset.core_reset$_DFF_P_} QN spare_credits_nand2xp5_0]

# fabric domain, the bundle's copy
set copy_request  [eco_net _06050_ Y]
set copy_reset_a  [eco_net _06350_ Y]
set copy_reset_b  [eco_net _06351_ Y]
set capture_q_n   [eco_net {u_cdc.capture_q$_SDFF_PP0_} QN]

# fabric domain, the register file
set fabric_reset_n  [eco_net _06046_ A]
set fabric_reset    [eco_net _06046_ Y]
set wdata1          [eco_port_net {ahb_wdata[1]}]
set write_byte0     [eco_net _09543_ Y]
set enable_write    [eco_net _09544_ Y]
set enable_write_n  [eco_net _09545_ Y]
set word0           [eco_net _05814_ Y]
set word8           [eco_net _05804_ Y]
set word9           [eco_net _05811_ Y]
set not_reading     [eco_net _05784_ Y]
set read1_n         [eco_net _05820_ Y]
set irq_old         [eco_low_copy _05999_ Y spare_ahb_regs_b_oai21xp5_0]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

foreach name {
  spare_credits_sdfhx1_0 spare_credits_invx1_0 spare_credits_nor2xp33_0
  spare_credits_nor2xp33_1 spare_credits_nand2xp5_0 spare_credits_nor2xp33_2
  spare_cdc_sdfhx1_0 spare_cdc_invx1_0 spare_cdc_ao22x1_0 spare_cdc_invx1_1
  spare_cdc_fabric_sdfhx1_0 spare_cdc_fabric_invx1_0 spare_cdc_fabric_ao22x1_0
  spare_cdc_fabric_nor2xp33_0 spare_cdc_fabric_invx1_1 spare_cdc_fabric_nor2xp33_1
  spare_cdc_fabric_nor2xp33_2
  spare_ahb_regs_a_sdfhx1_0 spare_ahb_regs_a_sdfhx1_1 spare_ahb_regs_a_invx1_0
  spare_ahb_regs_a_ao22x1_0 spare_ahb_regs_a_nor2xp33_0 spare_ahb_regs_a_nand2xp5_0
  spare_ahb_regs_a_nor2xp33_1 spare_ahb_regs_a_nor2xp33_2 spare_ahb_regs_a_oa21x2_0
  spare_ahb_regs_b_invx1_0 spare_ahb_regs_b_oai21xp5_0 spare_ahb_regs_b_invx1_1
  spare_ahb_regs_b_invx1_2 spare_ahb_regs_b_ao22x1_0 spare_ahb_regs_b_nor2xp33_0
  spare_ahb_regs_b_oa21x2_0
} {
  eco_take $name
}

# register outputs, QN
foreach {register flop} {
  sat_pending    spare_credits_sdfhx1_0
  sat_hold       spare_cdc_sdfhx1_0
  sat_copy       spare_cdc_fabric_sdfhx1_0
  irq_enable_sat spare_ahb_regs_a_sdfhx1_0
  irq_status_sat spare_ahb_regs_a_sdfhx1_1
} {
  set qn($register) [eco_net $flop QN]
}

# ------------------------------------------------------------------------------
# sat_pending: 0 on the compute clear, else activity OR (held AND NOT capture)
# ------------------------------------------------------------------------------
# The counter's gate enable is taken from its complement, and the capture
# from its complement; the compute clear is the NAND of the two resets'
# complements.

set counting [eco_new_net eco1_counting]
eco_pins spare_credits_invx1_0 A $counting_n Y $counting
set capture [eco_new_net eco1_capture]
eco_pins spare_cdc_invx1_1 A $capture_n Y $capture
set pending_held [eco_new_net eco1_pending_held]
eco_pins spare_credits_nor2xp33_0 A $qn(sat_pending) B $capture Y $pending_held
set pending_idle [eco_new_net eco1_pending_idle]
eco_pins spare_credits_nor2xp33_1 A $counting B $pending_held Y $pending_idle
set compute_clear [eco_new_net eco1_compute_clear]
eco_pins spare_credits_nand2xp5_0 A $core_reset_n B $link_clear_n Y $compute_clear
set pending_next [eco_new_net eco1_pending_next]
eco_pins spare_credits_nor2xp33_2 A $compute_clear B $pending_idle Y $pending_next
eco_pins spare_credits_sdfhx1_0 D $pending_next

# ------------------------------------------------------------------------------
# sat_hold: sat_pending on a capture, else itself
# ------------------------------------------------------------------------------

set hold_next_n [eco_new_net eco1_hold_next_n]
eco_pins spare_cdc_ao22x1_0 A1 $capture A2 $qn(sat_pending) B1 $capture_n B2 $qn(sat_hold) Y $hold_next_n
set hold_next [eco_new_net eco1_hold_next]
eco_pins spare_cdc_invx1_0 A $hold_next_n Y $hold_next
eco_pins spare_cdc_sdfhx1_0 D $hold_next

# ------------------------------------------------------------------------------
# sat_copy: 0 on the copy's reset term, else sat_hold on a request, else itself
# ------------------------------------------------------------------------------
# Outside the reset term the copy is taken exactly when the request toggle
# differs from the acknowledge, so the request's XOR serves as the take.

set copy_request_n [eco_new_net eco1_copy_request_n]
eco_pins spare_cdc_fabric_invx1_0 A $copy_request Y $copy_request_n
set copy_kept_n [eco_new_net eco1_copy_kept_n]
eco_pins spare_cdc_fabric_ao22x1_0 A1 $copy_request A2 $qn(sat_hold) B1 $copy_request_n \
  B2 $qn(sat_copy) Y $copy_kept_n
set copy_reset_n [eco_new_net eco1_copy_reset_n]
eco_pins spare_cdc_fabric_nor2xp33_0 A $copy_reset_a B $copy_reset_b Y $copy_reset_n
set copy_reset [eco_new_net eco1_copy_reset]
eco_pins spare_cdc_fabric_invx1_1 A $copy_reset_n Y $copy_reset
set copy_next [eco_new_net eco1_copy_next]
eco_pins spare_cdc_fabric_nor2xp33_1 A $copy_reset B $copy_kept_n Y $copy_next
eco_pins spare_cdc_fabric_sdfhx1_0 D $copy_next

# event: capture_q AND sat_copy
set sat_event [eco_new_net eco1_sat_event]
eco_pins spare_cdc_fabric_nor2xp33_2 A $capture_q_n B $qn(sat_copy) Y $sat_event
# ------------------------------------------------------------------------------
# irq_enable_sat: 0 in reset, else ahb_wdata[1] on a write of byte 0
# ------------------------------------------------------------------------------

set wdata1_n [eco_new_net eco1_wdata1_n]
eco_pins spare_ahb_regs_a_invx1_0 A $wdata1 Y $wdata1_n
set enable_next_n [eco_new_net eco1_enable_next_n]
eco_pins spare_ahb_regs_a_ao22x1_0 A1 $enable_write A2 $wdata1_n B1 $enable_write_n \
  B2 $qn(irq_enable_sat) Y $enable_next_n
set enable_next [eco_new_net eco1_enable_next]
eco_pins spare_ahb_regs_a_nor2xp33_0 A $fabric_reset B $enable_next_n Y $enable_next
eco_pins spare_ahb_regs_a_sdfhx1_0 D $enable_next

# ------------------------------------------------------------------------------
# irq_status_sat: 0 in reset, else 1 on the event, else 0 on a clearing write
# ------------------------------------------------------------------------------

set status_write_n [eco_new_net eco1_status_write_n]
eco_pins spare_ahb_regs_a_nand2xp5_0 A $word9 B $write_byte0 Y $status_write_n
set status_clear [eco_new_net eco1_status_clear]
eco_pins spare_ahb_regs_a_nor2xp33_1 A $status_write_n B $wdata1_n Y $status_clear
set status_kept [eco_new_net eco1_status_kept]
eco_pins spare_ahb_regs_a_nor2xp33_2 A $qn(irq_status_sat) B $status_clear Y $status_kept
set status_next [eco_new_net eco1_status_next]
eco_pins spare_ahb_regs_a_oa21x2_0 A1 $sat_event A2 $status_kept B $fabric_reset_n Y $status_next
eco_pins spare_ahb_regs_a_sdfhx1_1 D $status_next

# ------------------------------------------------------------------------------
# irq: the old AND of bit 0, OR bit 1's, after the old gate's first buffer
# ------------------------------------------------------------------------------

set irq_old_n [eco_new_net eco1_irq_old_n]
set irq_new [eco_new_net eco1_irq]
foreach iterm [$irq_old getITerms] {
  if { [$iterm isInputSignal] } {
    set load [$iterm getInst]
    set load_pin [[$iterm getMTerm] getName]
    eco_move_load [$load getName] $load_pin $irq_new
  }
}
eco_pins spare_ahb_regs_b_invx1_0 A $irq_old Y $irq_old_n
eco_pins spare_ahb_regs_b_oai21xp5_0 A1 $qn(irq_status_sat) A2 $qn(irq_enable_sat) B $irq_old_n Y $irq_new

# ------------------------------------------------------------------------------
# Read bit 1: ID (word 0) and the new bits of words 8 and 9
# ------------------------------------------------------------------------------

set enable_value [eco_new_net eco1_enable_value]
eco_pins spare_ahb_regs_b_invx1_1 A $qn(irq_enable_sat) Y $enable_value
set status_value [eco_new_net eco1_status_value]
eco_pins spare_ahb_regs_b_invx1_2 A $qn(irq_status_sat) Y $status_value
set read_new [eco_new_net eco1_read_new]
eco_pins spare_ahb_regs_b_ao22x1_0 A1 $word8 A2 $enable_value B1 $word9 B2 $status_value Y $read_new
set read_new_n [eco_new_net eco1_read_new_n]
eco_pins spare_ahb_regs_b_nor2xp33_0 A $word0 B $read_new Y $read_new_n
set read1_n_new [eco_new_net eco1_read1_n]
foreach iterm [$read1_n getITerms] {
  if { [$iterm isInputSignal] } {
    eco_move_load [[$iterm getInst] getName] [[$iterm getMTerm] getName] $read1_n_new
  }
}
eco_pins spare_ahb_regs_b_oa21x2_0 A1 $not_reading A2 $read_new_n B $read1_n Y $read1_n_new
