// =============================================================================
// vbin_axi_slave.sv: AXI4 write slave and memory for the testbench
// =============================================================================

`timescale 1ns/1ps

module vbin_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  import vbin_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Behaviour settings, written by the test
  // ---------------------------------------------------------------------------

  int  aw_ready_percent;
  int  w_ready_percent;
  bit  hold_aw;
  bit  hold_w;
  int  b_delay_min;
  int  b_delay_max;
  int  b_long_percent;
  int  b_long_delay;
  int  error_burst;
  real drive_delay;

  // ---------------------------------------------------------------------------
  // Memory and burst state
  // ---------------------------------------------------------------------------

  logic [511:0]  memory[logic [39:0]];

  logic [39:0]   aw_queue[$];
  bit            aw_error_queue[$];
  logic [255:0]  beat_queue[$];
  int            b_due_queue[$];
  logic [1:0]    b_resp_queue[$];
  int            aw_count;
  int            beat_count;
  int            cycle;
  int            last_due;

  bit            aw_waiting;
  logic [39:0]   aw_waiting_addr;
  logic [7:0]    aw_waiting_len;
  bit            w_waiting;
  logic [255:0]  w_waiting_data;
  logic          w_waiting_last;

  random_source  random;

  initial begin
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    hold_aw          = 0;
    hold_w           = 0;
    b_delay_min      = 0;
    b_delay_max      = 0;
    b_long_percent   = 0;
    b_long_delay     = 0;
    error_burst      = -1;
    drive_delay      = 0.1;
    random           = new(64'h5A11_7E57);
    clear_state();
  end

  function automatic void clear_state();
    aw_queue.delete();
    aw_error_queue.delete();
    beat_queue.delete();
    b_due_queue.delete();
    b_resp_queue.delete();
    aw_count   = 0;
    beat_count = 0;
    last_due   = 0;
    aw_waiting = 0;
    w_waiting  = 0;
    error_burst = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel checks and bookkeeping at the clock edge
  // ---------------------------------------------------------------------------

  function automatic void sample_edge();
    cycle++;

    // valid and payload held
    if (aw_waiting) begin
      if (awvalid !== 1'b1)
        error($sformatf("AXI: awvalid dropped before awready (addr 0x%010h)", aw_waiting_addr));
      else if (awaddr !== aw_waiting_addr || awlen !== aw_waiting_len)
        error($sformatf("AXI: AW payload changed while waiting (0x%010h -> 0x%010h)",
                        aw_waiting_addr, awaddr));
    end
    if (w_waiting) begin
      if (wvalid !== 1'b1)
        error("AXI: wvalid dropped before wready");
      else if (wdata !== w_waiting_data || wlast !== w_waiting_last)
        error("AXI: W payload changed while waiting");
    end
    aw_waiting      = (awvalid === 1'b1) && !awready;
    aw_waiting_addr = awaddr;
    aw_waiting_len  = awlen;
    w_waiting       = (wvalid === 1'b1) && !wready;
    w_waiting_data  = wdata;
    w_waiting_last  = wlast;

    // address channel
    if (awvalid === 1'b1 && awready) begin
      if (awlen !== 8'd1)
        error($sformatf("AXI: awlen %0d at 0x%010h, expected 1", awlen, awaddr));
      if (awaddr[5:0] !== 6'd0)
        error($sformatf("AXI: awaddr 0x%010h not 64-byte aligned", awaddr));
      aw_queue.push_back(awaddr);
      aw_error_queue.push_back(aw_count == error_burst);
      aw_count++;
    end

    // data channel
    if (wvalid === 1'b1 && wready) begin
      if (wlast !== beat_count[0])
        error($sformatf("AXI: wlast %0b on beat %0d of a burst", wlast, beat_count % 2));
      beat_queue.push_back(wdata);
      beat_count++;
    end

    // complete bursts in AW order
    while (aw_queue.size() > 0 && beat_queue.size() >= 2) begin
      logic [39:0] address = aw_queue.pop_front();
      bit          failed  = aw_error_queue.pop_front();
      logic [255:0] beat0  = beat_queue.pop_front();
      logic [255:0] beat1  = beat_queue.pop_front();
      int due = cycle + random.range(b_delay_min, b_delay_max);
      memory[address] = {beat1, beat0};
      if (random.chance(b_long_percent))
        due = cycle + b_long_delay;
      if (due < last_due)
        due = last_due;
      last_due = due;
      b_due_queue.push_back(due);
      b_resp_queue.push_back(failed ? 2'b10 : 2'b00);
    end

    // response channel
    if (bvalid && bready === 1'b1) begin
      void'(b_due_queue.pop_front());
      void'(b_resp_queue.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Outputs, driven shortly after the edge
  // ---------------------------------------------------------------------------

  function automatic void drive_outputs(bit response_pending);
    awready = !hold_aw && random.chance(aw_ready_percent);
    wready  = !hold_w && random.chance(w_ready_percent);
    if (response_pending) begin
      bvalid = 1'b1;
    end else if (b_due_queue.size() > 0 && b_due_queue[0] <= cycle) begin
      bvalid = 1'b1;
      bresp  = b_resp_queue[0];
    end else begin
      bvalid = 1'b0;
      bresp  = 2'b00;
    end
  endfunction

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bresp   = 2'b00;
    cycle   = 0;
    forever begin
      bit response_pending;
      @(posedge clk or negedge rst_n);
      if (!rst_n) begin
        clear_state();
        awready = 1'b0;
        wready  = 1'b0;
        bvalid  = 1'b0;
        bresp   = 2'b00;
      end else begin
        response_pending = bvalid && bready !== 1'b1;
        sample_edge();
        #(drive_delay);
        if (rst_n)
          drive_outputs(response_pending);
      end
    end
  end

  // Bursts in flight are dropped at reset, as the fabric port is reset with the master.
  always @(negedge rst_n) begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
  end

endmodule
