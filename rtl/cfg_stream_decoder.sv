// ----------------------------------------------------------------------
// cfg_stream_decoder.sv: request framing, register accesses and responses
// ----------------------------------------------------------------------

module cfg_stream_decoder (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [15:0] cfg_rx_data,
  input  logic        cfg_rx_first,
  input  logic        cfg_rx_last,
  input  logic        cfg_rx_valid,
  output logic        cfg_rx_ready,

  output logic [15:0] cfg_tx_data,
  output logic        cfg_tx_first,
  output logic        cfg_tx_last,
  output logic        cfg_tx_valid,
  input  logic        cfg_tx_ready,

  output logic [7:0]  request_lane,
  output logic [7:0]  request_stats,
  output logic        request_top,
  output logic        request_write,
  output logic [5:0]  request_addr,
  output logic [15:0] request_wdata,

  input  logic [15:0] top_read_data,
  input  logic        top_read_valid,
  input  logic [15:0] stats_read_data [8],
  input  logic [7:0]  stats_read_valid,
  input  logic [15:0] lane_read_data [8],
  input  logic [7:0]  lane_read_valid
);

  // ----------------------------------------------------------------------
  // Request buffer
  // ----------------------------------------------------------------------

  logic [15:0] head_data;
  logic        head_first;
  logic        head_last;
  logic        head_valid;
  logic        head_pop;

  cfg_rx_buffer u_rx_buffer (
    .clk        (clk),
    .reset      (reset),
    .rx_data    (cfg_rx_data),
    .rx_first   (cfg_rx_first),
    .rx_last    (cfg_rx_last),
    .rx_valid   (cfg_rx_valid),
    .rx_ready   (cfg_rx_ready),
    .head_data  (head_data),
    .head_first (head_first),
    .head_last  (head_last),
    .head_valid (head_valid),
    .head_pop   (head_pop)
  );

  // ----------------------------------------------------------------------
  // Packet state
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    ISSUE,
    WAIT,
    STATUS,
    SEND
  } state_t;

  localparam logic [1:0] CODE_DONE    = 2'd0;
  localparam logic [1:0] CODE_FRAMING = 2'd1;
  localparam logic [1:0] CODE_TARGET  = 2'd2;

  state_t      state;
  logic [15:0] header;
  logic [1:0]  code;
  logic [2:0]  index;
  logic [15:0] buffer [8];

  logic        header_write;
  logic [3:0]  header_target;
  logic [5:0]  header_addr;
  logic [2:0]  header_count;
  logic        head_write;
  logic        head_unknown;
  logic        header_unknown;
  logic        final_word;
  logic [5:0]  access_addr;

  assign header_write   = header[15];
  assign header_target  = header[14:11];
  assign header_addr    = header[10:5];
  assign header_count   = header[2:0];
  assign header_unknown = header_target > 4'd9;
  assign head_write     = head_data[15];
  assign head_unknown   = head_data[14:11] > 4'd9;
  assign final_word     = index == header_count;
  assign access_addr    = header_addr + {3'b000, index};

  // Words are taken only between packets and while a write collects its
  // data. A header inside a packet stays in the buffer for the next packet.
  assign head_pop = head_valid && (state == IDLE || (state == COLLECT && !head_first));

  // ----------------------------------------------------------------------
  // Read returns
  // ----------------------------------------------------------------------

  logic [15:0] read_data;
  logic        read_valid;

  // The returns are ORed because every source drives 0 while its valid is 0.
  always_comb begin
    read_data  = top_read_data;
    read_valid = top_read_valid || (|stats_read_valid) || (|lane_read_valid);
    for (int lane = 0; lane < 8; lane++) begin
      read_data = read_data | stats_read_data[lane] | lane_read_data[lane];
    end
  end

  // ----------------------------------------------------------------------
  // Response words
  // ----------------------------------------------------------------------

  logic        tx_offer;
  logic [15:0] tx_word;
  logic        tx_word_last;
  logic [18:0] tx_held;
  logic [18:0] tx_fill;

  assign tx_offer = state == STATUS || state == SEND;

  always_comb begin
    if (state == STATUS) begin
      tx_word      = {2'b00, code, header[11:0]};
      tx_word_last = code != CODE_DONE || header_write;
    end else begin
      tx_word      = buffer[index];
      tx_word_last = final_word;
    end
  end

  // A word is loaded when one is offered and the output is empty or taken;
  // a taken word with none behind it empties the output. cfg_tx_ready
  // can't be registered, so both outcomes are ready before it and it
  // selects between them at the output registers, the state and the index.
  assign tx_held = {cfg_tx_valid, cfg_tx_first, cfg_tx_last, cfg_tx_data};
  assign tx_fill = {1'b1, state == STATUS, tx_word_last, tx_word};

  (* keep *) logic [18:0] tx_if_ready;
  (* keep *) logic [18:0] tx_if_stall;

  assign tx_if_ready = tx_offer ? tx_fill : '0;
  assign tx_if_stall = tx_offer && !cfg_tx_valid ? tx_fill : tx_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_tx_data  <= '0;
      cfg_tx_first <= 1'b0;
      cfg_tx_last  <= 1'b0;
      cfg_tx_valid <= 1'b0;
    end else begin
      {cfg_tx_valid, cfg_tx_first, cfg_tx_last, cfg_tx_data} <= cfg_tx_ready ? tx_if_ready : tx_if_stall;
    end
  end

  // ----------------------------------------------------------------------
  // Packet sequence
  // ----------------------------------------------------------------------

  // State and index after an edge that loads no response word, and after
  // one that loads one, which only STATUS and SEND can do.
  state_t      seq_state;
  logic [2:0]  seq_index;
  state_t      load_state;
  logic [2:0]  load_index;

  always_comb begin
    seq_state = state;
    seq_index = index;
    case (state)

      // Header
      IDLE: begin
        if (head_valid && head_first) begin
          seq_index = '0;
          if (head_write == head_last)
            seq_state = STATUS;
          else if (head_write)
            seq_state = COLLECT;
          else if (head_unknown)
            seq_state = STATUS;
          else
            seq_state = ISSUE;
        end
      end

      // Write data
      COLLECT: begin
        if (head_valid) begin
          if (head_first || head_last != final_word) begin
            seq_state = STATUS;
          end else if (!final_word) begin
            seq_index = index + 3'd1;
          end else if (header_unknown) begin
            seq_state = STATUS;
          end else begin
            seq_index = '0;
            seq_state = ISSUE;
          end
        end
      end

      // Register accesses
      ISSUE: begin
        if (!header_write)
          seq_state = WAIT;
        else if (final_word)
          seq_state = STATUS;
        else
          seq_index = index + 3'd1;
      end

      WAIT: begin
        if (read_valid) begin
          if (final_word) begin
            seq_index = '0;
            seq_state = STATUS;
          end else begin
            seq_index = index + 3'd1;
            seq_state = ISSUE;
          end
        end
      end

      STATUS, SEND: begin
      end

      default: seq_state = IDLE;

    endcase
  end

  always_comb begin
    load_index = index;
    if (state == STATUS)
      load_state = tx_word_last ? IDLE : SEND;
    else if (final_word)
      load_state = IDLE;
    else begin
      load_state = SEND;
      load_index = index + 3'd1;
    end
  end

  (* keep *) logic [5:0] step_if_ready;
  (* keep *) logic [5:0] step_if_stall;
  logic [5:0] step_next;

  assign step_if_ready = tx_offer ? {load_state, load_index} : {seq_state, seq_index};
  assign step_if_stall = tx_offer && !cfg_tx_valid ? {load_state, load_index} : {seq_state, seq_index};
  assign step_next     = cfg_tx_ready ? step_if_ready : step_if_stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      index <= '0;
    end else begin
      state <= state_t'(step_next[5:3]);
      index <= step_next[2:0];
    end
  end

  // Header and status code
  always_ff @(posedge clk) begin
    if (reset) begin
      header <= '0;
      code   <= CODE_DONE;
    end else begin
      case (state)

        IDLE: begin
          if (head_valid && head_first) begin
            header <= head_data;
            if (head_write == head_last)
              code <= CODE_FRAMING;
            else if (!head_write && head_unknown)
              code <= CODE_TARGET;
          end
        end

        COLLECT: begin
          if (head_valid) begin
            if (head_first || head_last != final_word)
              code <= CODE_FRAMING;
            else if (final_word && header_unknown)
              code <= CODE_TARGET;
          end
        end

        ISSUE: begin
          if (header_write && final_word)
            code <= CODE_DONE;
        end

        WAIT: begin
          if (read_valid && final_word)
            code <= CODE_DONE;
        end

        default: begin
        end

      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Gated packet buffer
  // ----------------------------------------------------------------------

  logic buffer_enable;
  logic buffer_clk;

  // The gate opens in the two states that write the buffer. read_valid
  // stays out of the enable and selects at the D side, because it comes
  // from the spine too late for the gate's enable.
  assign buffer_enable = reset || state == COLLECT || state == WAIT;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      for (int slot = 0; slot < 8; slot++) begin
        buffer[slot] <= '0;
      end
    end else begin
      case (state)

        COLLECT: begin
          if (head_valid && !head_first && head_last == final_word)
            buffer[index] <= head_data;
        end

        WAIT: begin
          if (read_valid)
            buffer[index] <= read_data;
        end

        default: ;

      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      request_lane  <= '0;
      request_stats <= '0;
      request_top   <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_lane  <= '0;
      request_stats <= '0;
      request_top   <= 1'b0;
      if (state == ISSUE) begin
        if (!header_target[3])
          request_lane[header_target[2:0]] <= 1'b1;
        else if (header_target[0])
          request_stats[access_addr[5:3]] <= 1'b1;
        else
          request_top <= 1'b1;
        request_write <= header_write;
        request_addr  <= access_addr;
        request_wdata <= buffer[index];
      end
    end
  end

endmodule
