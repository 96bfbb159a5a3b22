// ----------------------------------------------------------------------
// cfg_stream_decoder_r12.sv: release 1.2 decoder, proof reference
// ----------------------------------------------------------------------

// Release 1.2's cfg_stream_decoder (commit 813eba5) under a new name, with
// its buffer renamed too, kept as the reference of the equivalence proof
// of the decoder. make cfg-proof compares it with that commit where the
// history is present.

module cfg_stream_decoder_r12 (
  input  logic        clk,
  input  logic        reset,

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

  cfg_rx_buffer_r12 u_rx_buffer (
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
  logic        tx_load;
  logic [15:0] tx_word;
  logic        tx_word_last;

  assign tx_offer = state == STATUS || state == SEND;
  assign tx_load  = tx_offer && (!cfg_tx_valid || cfg_tx_ready);

  always_comb begin
    if (state == STATUS) begin
      tx_word      = {2'b00, code, header[11:0]};
      tx_word_last = code != CODE_DONE || header_write;
    end else begin
      tx_word      = buffer[index];
      tx_word_last = final_word;
    end
  end

  // cfg_tx_ready drives the load enable directly to avoid sending a word
  // twice or dropping one under back-pressure.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_tx_data  <= '0;
      cfg_tx_first <= 1'b0;
      cfg_tx_last  <= 1'b0;
      cfg_tx_valid <= 1'b0;
    end else if (tx_load) begin
      cfg_tx_data  <= tx_word;
      cfg_tx_first <= state == STATUS;
      cfg_tx_last  <= tx_word_last;
      cfg_tx_valid <= 1'b1;
    end else if (cfg_tx_ready) begin
      cfg_tx_data  <= '0;
      cfg_tx_first <= 1'b0;
      cfg_tx_last  <= 1'b0;
      cfg_tx_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Packet sequence
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state  <= IDLE;
      header <= '0;
      code   <= CODE_DONE;
      index  <= '0;
      for (int slot = 0; slot < 8; slot++) begin
        buffer[slot] <= '0;
      end
    end else begin
      case (state)

        // Header
        IDLE: begin
          if (head_valid && head_first) begin
            header <= head_data;
            index  <= '0;
            if (head_write == head_last) begin
              code  <= CODE_FRAMING;
              state <= STATUS;
            end else if (head_write) begin
              state <= COLLECT;
            end else if (head_unknown) begin
              code  <= CODE_TARGET;
              state <= STATUS;
            end else begin
              state <= ISSUE;
            end
          end
        end

        // Write data
        COLLECT: begin
          if (head_valid) begin
            if (head_first || head_last != final_word) begin
              code  <= CODE_FRAMING;
              state <= STATUS;
            end else begin
              buffer[index] <= head_data;
              if (!final_word) begin
                index <= index + 3'd1;
              end else if (header_unknown) begin
                code  <= CODE_TARGET;
                state <= STATUS;
              end else begin
                index <= '0;
                state <= ISSUE;
              end
            end
          end
        end

        // Register accesses
        ISSUE: begin
          if (!header_write) begin
            state <= WAIT;
          end else if (final_word) begin
            code  <= CODE_DONE;
            state <= STATUS;
          end else begin
            index <= index + 3'd1;
          end
        end

        WAIT: begin
          if (read_valid) begin
            buffer[index] <= read_data;
            if (final_word) begin
              code  <= CODE_DONE;
              index <= '0;
              state <= STATUS;
            end else begin
              index <= index + 3'd1;
              state <= ISSUE;
            end
          end
        end

        // Response
        STATUS: begin
          if (tx_load) begin
            state <= tx_word_last ? IDLE : SEND;
          end
        end

        SEND: begin
          if (tx_load) begin
            if (final_word) begin
              state <= IDLE;
            end else begin
              index <= index + 3'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end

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
