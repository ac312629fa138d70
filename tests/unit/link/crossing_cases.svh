  // RECEIVE RESET WITH core_clk STOPPED
  // The link is up again and the device offers a FIS before core_clk runs.
  // The FIS must wait for the receive crossing, not be answered R_OK and
  // dropped.
  task automatic rx_reset_core_stopped();
    int results_before;
    results_before = dev_results_ok + dev_results_err;
    rx_check = 1;
    @(negedge core_clk);
    force core_clk = 1'b0;
    rxclk_rst_n = 1'b0;
    repeat (16) @(posedge rxclk);
    #0.3 rxclk_rst_n = 1'b1;
    wait (dev_state == DEV_OOB);
    wait (dev_state == DEV_IDLE);
    device_queue_frame(12, 0, 0, -1, -1, 1);
    repeat (1500) @(posedge rxclk);
    if (dev_results_ok + dev_results_err != results_before) begin
      fail("device FIS answered while the receive crossing waited for core_clk");
    end

    release core_clk;
    wait_link_up(400000);
    wait_idle(100000);
  endtask
