// ============================================================================
// host_engine.sv : host register protocol, ARP replies and bus master
// ============================================================================

// One request is handled at a time, from its first word to the commit of
// its response, so no request ever sees a table entry that an earlier one
// is about to change, and the requests of two hosts never interleave on
// the register bus.

module host_engine (
  input  logic          clk,
  input  logic          rst,
  input  logic          clear_counters,
  input  logic [47:0]   station_mac,
  input  logic [31:0]   station_ip,

  input  logic          command_info_valid,
  output logic          command_info_ready,
  input  logic [113:0]  command_info,
  input  logic          command_valid,
  output logic          command_ready,
  input  logic [31:0]   command_data,
  input  logic          command_in_reset,

  output logic          response_valid,
  input  logic          response_ready,
  output logic [31:0]   response_data,
  output logic          response_commit,
  output logic [113:0]  response_info,
  input  logic          response_info_ready,

  output logic          bus_request,
  output logic          bus_write,
  output logic [15:0]   bus_address,
  output logic [31:0]   bus_write_data,
  input  logic          bus_done,
  input  logic [31:0]   bus_read_data,
  input  logic          bus_error,

  output logic [15:0]   status_requests,
  output logic [15:0]   status_replays,
  output logic [15:0]   status_malformed
);

  localparam int          ENTRIES      = 4;
  localparam int          MAX_ACCESSES = 8;
  localparam logic [1:0]  KIND_ARP     = 2'd1;
  localparam logic [1:0]  KIND_UDP     = 2'd2;
  localparam logic [7:0]  EXECUTED     = 8'd0;
  localparam logic [7:0]  REPLAYED     = 8'd1;
  localparam logic [7:0]  OUT_OF_ORDER = 8'd2;
  localparam logic [7:0]  OPENED       = 8'd3;
  localparam logic [7:0]  TABLE_FULL   = 8'd4;

  typedef enum logic [3:0] {
    IDLE, ARP, LOAD, LOOKUP, ANSWER, REPLAY, ACCESS_START, ACCESS_WAIT,
    RESULT_0, RESULT_1, FINISH
  } state_t;

  state_t       state;
  logic [47:0]  peer_mac;
  logic [31:0]  peer_ip;
  logic [15:0]  peer_port;
  logic [15:0]  length;
  logic [9:0]   words_left;
  logic [4:0]   word_index;
  logic         malformed;
  logic [15:0]  sequence_number;
  logic [7:0]   count;
  logic [2:0]   access;
  logic [2:0]   step;
  logic [15:0]  address;
  logic         write;
  logic [31:0]  data;
  logic [7:0]   access_status;
  logic [4:0]   reply_word;

  // ==========================================================================
  // Request buffer, two words per access
  // ==========================================================================

  logic [31:0] request_words [16];
  logic [31:0] access_word_0, access_word_1;

  logic        unused_access_bits;

  assign access_word_0      = request_words[{access, 1'b0}];
  assign access_word_1      = request_words[{access, 1'b1}];
  assign unused_access_bits = ^{access_word_0[15:9], access_word_0[7:0]};

  // ==========================================================================
  // Host table and stored responses (one EBR, 32 words per entry)
  // ==========================================================================

  logic        entry_valid [ENTRIES];
  logic [31:0] entry_ip    [ENTRIES];
  logic [15:0] entry_port  [ENTRIES];
  logic [15:0] entry_last  [ENTRIES];
  logic [4:0]  entry_words [ENTRIES];
  logic [1:0]  entry;
  logic        found;
  logic        free;
  logic [1:0]  found_entry, free_entry;

  logic [31:0] store [128];
  logic        store_write;
  logic [6:0]  store_write_address;
  logic [31:0] store_write_data;
  logic [6:0]  store_read_address;
  logic [31:0] store_read_data;

  always_ff @(posedge clk) begin
    if (store_write)
      store[store_write_address] <= store_write_data;
    store_read_data <= store[store_read_address];
  end

  always_comb begin
    found       = 1'b0;
    free        = 1'b0;
    found_entry = '0;
    free_entry  = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e] && entry_ip[e] == peer_ip && entry_port[e] == peer_port) begin
        found       = 1'b1;
        found_entry = 2'(e);
      end
      if (!entry_valid[e]) begin
        free       = 1'b1;
        free_entry = 2'(e);
      end
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic response_free;

  assign response_free      = !response_valid || response_ready;
  assign command_ready      = state == LOAD && command_valid && words_left != 0;
  assign command_info_ready = state == IDLE && command_info_valid && response_info_ready;

  // Word to the response FIFO, and the same word to the stored response
  task automatic emit(input logic [31:0] word, input logic keep, input logic [4:0] position);
    response_valid <= 1'b1;
    response_data  <= word;
    if (keep) begin
      store_write         <= 1'b1;
      store_write_address <= {entry, position};
      store_write_data    <= word;
    end
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    response_commit <= 1'b0;
    store_write     <= 1'b0;
    if (response_valid && response_ready)
      response_valid <= 1'b0;

    if (rst) begin
      state            <= IDLE;
      response_valid   <= 1'b0;
      bus_request      <= 1'b0;
      status_requests  <= '0;
      status_replays   <= '0;
      status_malformed <= '0;
      for (int e = 0; e < ENTRIES; e++)
        entry_valid[e] <= 1'b0;
    end else begin
      case (state)

        IDLE:
          if (command_info_ready) begin
            peer_mac   <= command_info[111:64];
            peer_ip    <= command_info[63:32];
            peer_port  <= command_info[31:16];
            length     <= command_info[15:0];
            words_left <= 10'((command_info[15:0] + 16'd3) >> 2);
            word_index <= '0;
            malformed  <= command_info[15:0] < 16'd12 || command_info[15:0] > 16'(4 + 8 * MAX_ACCESSES);
            step       <= '0;
            if (command_info[113:112] == KIND_ARP)
              state <= ARP;
            else if (command_info[113:112] == KIND_UDP)
              state <= LOAD;
          end

        // Reply body: hardware and protocol types, lengths, operation 2,
        // then sender and target addresses
        ARP:
          if (response_free) begin
            response_valid <= 1'b1;
            step           <= step + 1'b1;
            response_info  <= {KIND_ARP, peer_mac, peer_ip, 16'd0, 16'd28};
            case (step)
              3'd0: response_data <= 32'h0001_0800;
              3'd1: response_data <= 32'h0604_0002;
              3'd2: response_data <= station_mac[47:16];
              3'd3: response_data <= {station_mac[15:0], station_ip[31:16]};
              3'd4: response_data <= {station_ip[15:0], peer_mac[47:32]};
              3'd5: response_data <= peer_mac[31:0];
              default: begin
                response_data <= peer_ip;
                state         <= FINISH;
              end
            endcase
          end

        // The whole request is read and checked before anything is executed.
        // A reset of the command FIFO takes the rest of the request with it,
        // so the request is dropped rather than completed from the next one.
        LOAD:
          if (command_in_reset) begin
            state <= IDLE;
          end else if (words_left == 0) begin
            if (malformed || length != 16'd4 + {5'd0, count, 3'b000} ||
                count == 0 || count > 8'(MAX_ACCESSES)) begin
              status_malformed <= status_malformed + 1'b1;
              state            <= IDLE;
            end else begin
              state <= LOOKUP;
            end
          end else if (command_ready) begin
            words_left <= words_left - 1'b1;
            word_index <= word_index + 1'b1;
            if (word_index == 0) begin
              sequence_number <= command_data[31:16];
              count           <= command_data[7:0];
            end else if (word_index <= 5'd16) begin
              request_words[4'(word_index - 1'b1)] <= command_data;
              if (word_index[0] && command_data[15:8] > 8'd1)
                malformed <= 1'b1;
            end
          end

        // Sequence rule of the host table
        LOOKUP: begin
          access     <= '0;
          step       <= '0;
          reply_word <= '0;
          if (!found && !free) begin
            entry <= '0;
            state <= ANSWER;
            step  <= 3'd4;
          end else if (!found) begin
            entry                   <= free_entry;
            entry_valid[free_entry] <= 1'b1;
            entry_ip[free_entry]    <= peer_ip;
            entry_port[free_entry]  <= peer_port;
            entry_last[free_entry]  <= sequence_number;
            entry_words[free_entry] <= 5'd2;
            state                   <= ANSWER;
            step                    <= 3'd3;
          end else if (sequence_number == entry_last[found_entry]) begin
            entry          <= found_entry;
            status_replays <= status_replays + 1'b1;
            state          <= REPLAY;
          end else if (sequence_number == entry_last[found_entry] + 1'b1) begin
            entry <= found_entry;
            state <= ACCESS_START;
          end else begin
            entry <= found_entry;
            state <= ANSWER;
            step  <= 3'd2;
          end
        end

        // Answers that execute nothing: out of order (2), opened (3, kept
        // for replay) and table full (4)
        ANSWER:
          if (response_free) begin
            if (reply_word == 0) begin
              emit({sequence_number, step == 3'd2 ? OUT_OF_ORDER : step == 3'd3 ? OPENED : TABLE_FULL, 8'd0},
                   step == 3'd3, 5'd0);
              reply_word    <= 5'd1;
              response_info <= {KIND_UDP, peer_mac, peer_ip, peer_port, step == 3'd4 ? 16'd4 : 16'd8};
              if (step == 3'd4)
                state <= FINISH;
            end else begin
              emit({entry_last[entry] + 1'b1, 16'd0}, step == 3'd3, 5'd1);
              state <= FINISH;
            end
          end

        // Three cycles a word: address, RAM read, output. The status byte
        // of the header becomes 1.
        REPLAY:
          case (step)
            3'd0: begin
              store_read_address <= {entry, reply_word};
              step               <= 3'd1;
            end
            3'd1: step <= 3'd2;
            default:
              if (response_free) begin
                response_valid <= 1'b1;
                response_data  <= reply_word == 0 ? {store_read_data[31:16], REPLAYED, store_read_data[7:0]}
                                                  : store_read_data;
                response_info  <= {KIND_UDP, peer_mac, peer_ip, peer_port,
                                   {9'd0, entry_words[entry], 2'b00}};
                reply_word     <= reply_word + 1'b1;
                step           <= '0;
                if (reply_word + 1'b1 == entry_words[entry])
                  state <= FINISH;
              end
          endcase

        // The header goes first, then each access in order. The request is
        // held until the bus answers, then dropped for at least two cycles.
        ACCESS_START:
          if (step == 3'd0) begin
            if (response_free) begin
              emit({sequence_number, EXECUTED, count}, 1'b1, 5'd0);
              step <= 3'd1;
            end
          end else begin
            address        <= access_word_0[31:16];
            write          <= access_word_0[8];
            data           <= access_word_1;
            bus_request    <= 1'b1;
            bus_write      <= access_word_0[8];
            bus_address    <= access_word_0[31:16];
            bus_write_data <= access_word_1;
            state          <= ACCESS_WAIT;
          end

        ACCESS_WAIT:
          if (bus_done) begin
            bus_request   <= 1'b0;
            access_status <= bus_error ? 8'd1 : 8'd0;
            data          <= (write || bus_error) ? 32'd0 : bus_read_data;
            state         <= RESULT_0;
          end

        RESULT_0:
          if (response_free) begin
            emit({address, 7'd0, write, access_status}, 1'b1, {access, 1'b0} + 5'd1);
            state <= RESULT_1;
          end

        RESULT_1:
          if (response_free) begin
            emit(data, 1'b1, {access, 1'b0} + 5'd2);
            access <= access + 1'b1;
            if (8'(access) + 8'd1 == count) begin
              entry_last[entry]  <= sequence_number;
              entry_words[entry] <= {count[3:0], 1'b1};
              status_requests    <= status_requests + 1'b1;
              response_info      <= {KIND_UDP, peer_mac, peer_ip, peer_port, length};
              state              <= FINISH;
            end else begin
              state <= ACCESS_START;
            end
          end

        FINISH:
          if (response_free) begin
            response_commit <= 1'b1;
            state           <= IDLE;
          end

        default: state <= IDLE;

      endcase

      // Host reset of the Ethernet domain, after the counts of this cycle
      if (clear_counters) begin
        status_requests  <= '0;
        status_replays   <= '0;
        status_malformed <= '0;
      end
    end
  end

endmodule
