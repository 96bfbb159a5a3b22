// ----------------------------------------------------------------------
// cfg_top_regs.sv: top register bank and adaptation commands
// ----------------------------------------------------------------------

module cfg_top_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        request_top,
  input  logic        request_write,
  input  logic [5:0]  request_addr,
  input  logic [15:0] request_wdata,
  output logic [15:0] read_data,
  output logic        read_valid,

  input  logic [1:0]  adapt_state [8],
  output logic [7:0]  command_valid,
  output logic [1:0]  command,

  output logic [7:0]  stats_enable,
  output logic [3:0]  train_shift,
  output logic [3:0]  track_shift,
  output logic [9:0]  track_thresh,
  output logic [2:0]  align_delay [8]
);

  // ----------------------------------------------------------------------
  // Addresses
  // ----------------------------------------------------------------------

  localparam logic [5:0] ADDR_ID           = 6'h00;
  localparam logic [5:0] ADDR_STATS_ENABLE = 6'h01;
  localparam logic [5:0] ADDR_TRAIN_SHIFT  = 6'h02;
  localparam logic [5:0] ADDR_TRACK_SHIFT  = 6'h03;
  localparam logic [5:0] ADDR_TRACK_THRESH = 6'h04;
  localparam logic [5:0] ADDR_METAL_REV    = 6'h05;
  localparam logic [5:0] ADDR_ALIGN_LO     = 6'h06;
  localparam logic [5:0] ADDR_ALIGN_HI     = 6'h07;

  localparam logic [15:0] ID_VALUE = 16'hFFE0 + 16'(ffe_pkg::TAPS);

  logic bank_write;
  logic adapt_addr;

  assign bank_write = request_top && request_write;
  assign adapt_addr = request_addr[5:3] == 3'b001;

  // ----------------------------------------------------------------------
  // Gated register bank
  // ----------------------------------------------------------------------

  logic gate_enable;
  logic bank_clk;

  assign gate_enable = reset || bank_write;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // No hold term is needed because the gate opens only on reset or a write.
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      stats_enable <= 8'hFF;
      train_shift  <= 4'd1;
      track_shift  <= 4'd0;
      track_thresh <= '0;
      for (int lane = 0; lane < 8; lane++) begin
        align_delay[lane] <= '0;
      end
    end else begin
      case (request_addr)
        ADDR_STATS_ENABLE: stats_enable <= request_wdata[7:0];
        ADDR_TRAIN_SHIFT:  train_shift  <= request_wdata[3:0];
        ADDR_TRACK_SHIFT:  track_shift  <= request_wdata[3:0];
        ADDR_TRACK_THRESH: track_thresh <= request_wdata[9:0];
        ADDR_ALIGN_LO: begin
          for (int lane = 0; lane < 4; lane++) begin
            align_delay[lane] <= request_wdata[4*lane +: 3];
          end
        end
        ADDR_ALIGN_HI: begin
          for (int lane = 4; lane < 8; lane++) begin
            align_delay[lane] <= request_wdata[4*(lane-4) +: 3];
          end
        end
        default: ;
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Metal revision
  // ----------------------------------------------------------------------

  // Base-layer revision in [15:8], metal revision in [7:0]
  localparam logic [15:0] METAL_REV_VALUE = 16'h0600;

  logic [15:0] metal_rev;

  metal_rev_bit #(.VALUE(METAL_REV_VALUE[0]))  u_metal_rev_bit_0  (.bit_value(metal_rev[0]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[1]))  u_metal_rev_bit_1  (.bit_value(metal_rev[1]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[2]))  u_metal_rev_bit_2  (.bit_value(metal_rev[2]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[3]))  u_metal_rev_bit_3  (.bit_value(metal_rev[3]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[4]))  u_metal_rev_bit_4  (.bit_value(metal_rev[4]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[5]))  u_metal_rev_bit_5  (.bit_value(metal_rev[5]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[6]))  u_metal_rev_bit_6  (.bit_value(metal_rev[6]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[7]))  u_metal_rev_bit_7  (.bit_value(metal_rev[7]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[8]))  u_metal_rev_bit_8  (.bit_value(metal_rev[8]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[9]))  u_metal_rev_bit_9  (.bit_value(metal_rev[9]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[10])) u_metal_rev_bit_10 (.bit_value(metal_rev[10]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[11])) u_metal_rev_bit_11 (.bit_value(metal_rev[11]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[12])) u_metal_rev_bit_12 (.bit_value(metal_rev[12]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[13])) u_metal_rev_bit_13 (.bit_value(metal_rev[13]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[14])) u_metal_rev_bit_14 (.bit_value(metal_rev[14]));
  metal_rev_bit #(.VALUE(METAL_REV_VALUE[15])) u_metal_rev_bit_15 (.bit_value(metal_rev[15]));

  // ----------------------------------------------------------------------
  // Adaptation commands
  // ----------------------------------------------------------------------

  always_comb begin
    command_valid = '0;
    if (bank_write && adapt_addr)
      command_valid[request_addr[2:0]] = 1'b1;
  end

  assign command = request_wdata[1:0];

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  assign read_valid = request_top && !request_write;

  always_comb begin
    read_data = '0;
    if (read_valid) begin
      if (adapt_addr) begin
        read_data[1:0] = adapt_state[request_addr[2:0]];
      end else begin
        case (request_addr)
          ADDR_ID:           read_data = ID_VALUE;
          ADDR_STATS_ENABLE: read_data[7:0] = stats_enable;
          ADDR_TRAIN_SHIFT:  read_data[3:0] = train_shift;
          ADDR_TRACK_SHIFT:  read_data[3:0] = track_shift;
          ADDR_TRACK_THRESH: read_data[9:0] = track_thresh;
          ADDR_METAL_REV:    read_data = metal_rev;
          ADDR_ALIGN_LO: begin
            for (int lane = 0; lane < 4; lane++) begin
              read_data[4*lane +: 3] = align_delay[lane];
            end
          end
          ADDR_ALIGN_HI: begin
            for (int lane = 4; lane < 8; lane++) begin
              read_data[4*(lane-4) +: 3] = align_delay[lane];
            end
          end
          default: ;
        endcase
      end
    end
  end

endmodule
