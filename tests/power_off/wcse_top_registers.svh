// TOP CONTROL STATE
// Control nets of wcse_top and the registers behind them that must stay
// known while the slices are off. A netlist keeps none of these names.
function automatic string unknown_top_state();
  string names = "";

  if ($isunknown({dut.clamp_pass, dut.clamp_closed, dut.slice_hold, dut.iso_requested, dut.iso_done}))
    names = {names, " power"};
  if ($isunknown(dut.slice_rst_n_q)) names = {names, " slice_rst_n_q"};
  if ($isunknown({dut.any_live, dut.busy, dut.merge_idle, dut.fill_idle})) names = {names, " idle flags"};
  if ($isunknown({dut.head_valid, dut.save_valid, dut.start_valid, dut.command_request, dut.restore_start}))
    names = {names, " request pipeline"};
  if ($isunknown({dut.save_done, dut.save_error, dut.restore_done})) names = {names, " completions"};
  if ($isunknown({dut.cmd_valid, dut.drain_grant, dut.drain_ready, dut.fill_valid})) names = {names, " slice controls"};
  if ($isunknown({dut.cmd_done, dut.drain_req, dut.drain_valid, dut.drain_last, dut.fill_credit}))
    names = {names, " clamped slice outputs"};
  for (int w = 0; w < 64; w++) begin
    if ($isunknown(dut.u_desc.wave_state_q[w])) begin
      names = {names, $sformatf(" wave_state_q[%0d]", w)};
      break;
    end
  end
  if ($isunknown({dut.u_desc.g_list[0].u_list.free_q, dut.u_desc.g_list[1].u_list.free_q,
                  dut.u_desc.g_list[2].u_list.free_q, dut.u_desc.g_list[3].u_list.free_q,
                  dut.u_desc.g_list[0].u_list.count_q, dut.u_desc.g_list[1].u_list.count_q,
                  dut.u_desc.g_list[2].u_list.count_q, dut.u_desc.g_list[3].u_list.count_q}))
    names = {names, " free lists"};
  if ($isunknown(dut.u_fill.credit_q)) names = {names, " fill credits"};
  if ($isunknown({dut.u_merge.active_q, dut.u_merge.outstanding_q, dut.u_merge.fifo_count_q, dut.u_merge.queue_count_q}))
    names = {names, " merge state"};
  return names;
endfunction
