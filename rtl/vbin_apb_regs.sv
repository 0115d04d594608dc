// ============================================================================
// vbin_apb_regs.sv
// APB register file and status synchronizers
// ============================================================================

module vbin_apb_regs (
  input  logic         clk,
  input  logic         reset,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         cfg_enable,
  output logic [5:0]   cfg_last_col,
  output logic [5:0]   cfg_last_row,
  output logic [15:0]  cfg_stream_lines,
  output logic [39:6]  cfg_stream_base0,
  output logic [39:6]  cfg_stream_base1,
  output logic [39:6]  cfg_summary_base0,
  output logic [39:6]  cfg_summary_base1,

  input  logic         core_idle,
  input  logic [15:0]  core_batches_gray
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CTRL             = 12'h000;
  localparam logic [11:0] ADDR_STATUS           = 12'h004;
  localparam logic [11:0] ADDR_SCREEN           = 12'h008;
  localparam logic [11:0] ADDR_STREAM_LINES     = 12'h00C;
  localparam logic [11:0] ADDR_STREAM_BASE0_LO  = 12'h010;
  localparam logic [11:0] ADDR_STREAM_BASE0_HI  = 12'h014;
  localparam logic [11:0] ADDR_STREAM_BASE1_LO  = 12'h018;
  localparam logic [11:0] ADDR_STREAM_BASE1_HI  = 12'h01C;
  localparam logic [11:0] ADDR_SUMMARY_BASE0_LO = 12'h020;
  localparam logic [11:0] ADDR_SUMMARY_BASE0_HI = 12'h024;
  localparam logic [11:0] ADDR_SUMMARY_BASE1_LO = 12'h028;
  localparam logic [11:0] ADDR_SUMMARY_BASE1_HI = 12'h02C;

  // --------------------------------------------------------------------------
  // Reset stretch
  // --------------------------------------------------------------------------

  // ENABLE clears on reset, every other register on reset delayed by two
  // cycles. The core then sees ENABLE low before any base or screen value
  // changes, and never captures a half-cleared configuration.
  logic stretch_first;
  logic stretch;

  always_ff @(posedge clk) begin
    stretch_first <= reset;
    stretch       <= stretch_first;
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic write;
  logic address_known;
  logic address_writable;

  assign write = apb_psel && apb_penable && apb_pready && apb_pwrite;

  always_comb begin
    case (apb_paddr)
      ADDR_CTRL,
      ADDR_SCREEN,
      ADDR_STREAM_LINES,
      ADDR_STREAM_BASE0_LO,
      ADDR_STREAM_BASE0_HI,
      ADDR_STREAM_BASE1_LO,
      ADDR_STREAM_BASE1_HI,
      ADDR_SUMMARY_BASE0_LO,
      ADDR_SUMMARY_BASE0_HI,
      ADDR_SUMMARY_BASE1_LO,
      ADDR_SUMMARY_BASE1_HI: begin
        address_known    = 1'b1;
        address_writable = 1'b1;
      end
      ADDR_STATUS: begin
        address_known    = 1'b1;
        address_writable = 1'b0;
      end
      default: begin
        address_known    = 1'b0;
        address_writable = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
    end else if (write && apb_paddr == ADDR_CTRL) begin
      cfg_enable <= apb_pwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stretch) begin
      cfg_last_col      <= 6'h3F;
      cfg_last_row      <= 6'h3F;
      cfg_stream_lines  <= '0;
      cfg_stream_base0  <= '0;
      cfg_stream_base1  <= '0;
      cfg_summary_base0 <= '0;
      cfg_summary_base1 <= '0;
    end else if (write) begin
      case (apb_paddr)
        ADDR_SCREEN: begin
          cfg_last_col <= apb_pwdata[5:0];
          cfg_last_row <= apb_pwdata[13:8];
        end
        ADDR_STREAM_LINES: begin
          cfg_stream_lines <= apb_pwdata[15:0];
        end
        ADDR_STREAM_BASE0_LO: begin
          cfg_stream_base0[31:6] <= apb_pwdata[31:6];
        end
        ADDR_STREAM_BASE0_HI: begin
          cfg_stream_base0[39:32] <= apb_pwdata[7:0];
        end
        ADDR_STREAM_BASE1_LO: begin
          cfg_stream_base1[31:6] <= apb_pwdata[31:6];
        end
        ADDR_STREAM_BASE1_HI: begin
          cfg_stream_base1[39:32] <= apb_pwdata[7:0];
        end
        ADDR_SUMMARY_BASE0_LO: begin
          cfg_summary_base0[31:6] <= apb_pwdata[31:6];
        end
        ADDR_SUMMARY_BASE0_HI: begin
          cfg_summary_base0[39:32] <= apb_pwdata[7:0];
        end
        ADDR_SUMMARY_BASE1_LO: begin
          cfg_summary_base1[31:6] <= apb_pwdata[31:6];
        end
        ADDR_SUMMARY_BASE1_HI: begin
          cfg_summary_base1[39:32] <= apb_pwdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status synchronizers
  // --------------------------------------------------------------------------

  logic        idle_sync;
  logic [15:0] batches_gray_sync;
  logic [15:0] batches;

  vbin_sync_2ff #(
    .WIDTH (1)
  ) u_sync_idle (
    .clk   (clk),
    .reset (reset),
    .d     (core_idle),
    .q     (idle_sync)
  );

  // Gray code changes one bit per handshake, so every sampled value is a
  // count that the core really held
  vbin_sync_2ff #(
    .WIDTH (16)
  ) u_sync_batches (
    .clk   (clk),
    .reset (reset),
    .d     (core_batches_gray),
    .q     (batches_gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      batches[bit_index] = ^(batches_gray_sync >> bit_index);
    end
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (apb_paddr)
      ADDR_CTRL:             read_data[0]     = cfg_enable;
      ADDR_STATUS:           read_data        = {batches, 15'd0, idle_sync};
      ADDR_SCREEN:           read_data        = {18'd0, cfg_last_row, 2'd0, cfg_last_col};
      ADDR_STREAM_LINES:     read_data[15:0]  = cfg_stream_lines;
      ADDR_STREAM_BASE0_LO:  read_data[31:6]  = cfg_stream_base0[31:6];
      ADDR_STREAM_BASE0_HI:  read_data[7:0]   = cfg_stream_base0[39:32];
      ADDR_STREAM_BASE1_LO:  read_data[31:6]  = cfg_stream_base1[31:6];
      ADDR_STREAM_BASE1_HI:  read_data[7:0]   = cfg_stream_base1[39:32];
      ADDR_SUMMARY_BASE0_LO: read_data[31:6]  = cfg_summary_base0[31:6];
      ADDR_SUMMARY_BASE0_HI: read_data[7:0]   = cfg_summary_base0[39:32];
      ADDR_SUMMARY_BASE1_LO: read_data[31:6]  = cfg_summary_base1[31:6];
      ADDR_SUMMARY_BASE1_HI: read_data[7:0]   = cfg_summary_base1[39:32];
      default:               read_data        = '0;
    endcase
  end

  // All three outputs are registers. prdata and pslverr follow the address
  // every selected cycle, so they are valid in the access phase. pready is
  // low through the reset and its stretch so that an early access waits.
  always_ff @(posedge clk) begin
    if (reset || stretch) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (apb_psel) begin
        apb_prdata  <= apb_pwrite ? 32'd0 : read_data;
        apb_pslverr <= apb_pwrite ? !address_writable : !address_known;
      end
    end
  end

endmodule
