// Configuration and status registers

module lsh_reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // APB slave handshake
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // Engine configuration
  output logic        enable,
  output logic        query_enable,
  output logic [7:0]  ratio,
  output logic [2:0]  chain_limit,
  output logic [71:0] bitpos0,
  output logic [71:0] bitpos1,
  output logic [71:0] bitpos2,
  output logic [71:0] bitpos3,
  output logic        cfg_clear,

  // Engine status, bit t from table t
  input  logic        engine_idle,
  input  logic [3:0]  stat_clearing,
  input  logic [3:0]  stat_pool_full,
  input  logic [3:0]  stat_drop
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RATIO = 12'h008;
  localparam logic [11:0] ADDR_CHAIN_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
  localparam logic [7:0] RATIO_RESET = 8'd204;
  localparam logic [2:0] CHAIN_LIMIT_RESET = 3'd2;

  logic        request_seen;
  logic        access_q;
  logic        ack_q;
  logic        access_write_q;
  logic [1:0]  bitpos_table_q;
  logic [1:0]  bitpos_word_q;
  logic [31:0] access_wdata_q;
  logic [31:0] rdata_q;
  logic        error_q;

  logic        enable_q;
  logic        clear_owed_q;
  logic [7:0]  ratio_q;
  logic [2:0]  chain_limit_q;
  logic [71:0] bitpos_q [4];
  logic [15:0] drop_count_q;
  logic        clear_busy_q;
  logic [3:0]  clearing_seen_q;
  logic        cfg_clear_q;
  logic        cfg_clear_late_q;
  logic        query_enable_q;

  logic        decode_ctrl;
  logic        decode_status;
  logic        decode_ratio;
  logic        decode_chain_limit;
  logic        decode_drop_count;
  logic        decode_bitpos;
  logic        select_ctrl;
  logic        select_status;
  logic        select_ratio;
  logic        select_chain_limit;
  logic        select_drop_count;
  logic        select_bitpos;
  logic        mapped;
  logic        disabled_idle;
  logic        enable_written;
  logic        sets_enable;
  logic        sets_clear;
  logic        refused;
  logic        access_error;
  logic        commit;
  logic        start_clear;
  logic [71:0] bitpos_table_read;
  logic [31:0] bitpos_read;
  logic [31:0] read_value;
  logic        clearing;
  logic        clear_done;
  logic        enable_d;
  logic        clear_busy_d;
  logic [2:0]  drop_events;
  logic [16:0] drop_sum;

  // Synchronize the request
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request_seen)
  );

  // Sequence capture, access and acknowledge
  // Give no acknowledge to a request that has already fallen. Only a reset of
  // the APB side cuts a request short, and an acknowledge raised after it would
  // be taken as the answer to the next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      access_q <= request_seen & ~ack_q & ~access_q;
      if (access_q && request_seen) begin
        ack_q <= 1'b1;
      end else if (!request_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Decode the address ahead of the capture
  // The APB side loads reg_addr as it raises reg_req and holds it until the
  // acknowledge, so the decode settles during the request synchronizer's two
  // cycles and the access cycle starts from registered selects.
  assign decode_ctrl = reg_addr == ADDR_CTRL;
  assign decode_status = reg_addr == ADDR_STATUS;
  assign decode_ratio = reg_addr == ADDR_RATIO;
  assign decode_chain_limit = reg_addr == ADDR_CHAIN_LIMIT;
  assign decode_drop_count = reg_addr == ADDR_DROP_COUNT;
  assign decode_bitpos = reg_addr[11:6] == 6'b000100 && reg_addr[3:2] != 2'd3 && reg_addr[1:0] == 2'd0;

  // Capture the request fields
  always_ff @(posedge clk) begin
    if (request_seen && !ack_q && !access_q) begin
      access_write_q <= reg_write;
      access_wdata_q <= reg_wdata;
      bitpos_table_q <= reg_addr[5:4];
      bitpos_word_q <= reg_addr[3:2];
      select_ctrl <= decode_ctrl;
      select_status <= decode_status;
      select_ratio <= decode_ratio;
      select_chain_limit <= decode_chain_limit;
      select_drop_count <= decode_drop_count;
      select_bitpos <= decode_bitpos;
      mapped <= decode_ctrl | decode_status | decode_ratio | decode_chain_limit | decode_drop_count
              | decode_bitpos;
    end
  end

  // Apply the write rules
  assign disabled_idle = ~enable_q & engine_idle;
  assign enable_written = access_wdata_q[0];
  assign sets_enable = enable_written & ~enable_q;
  assign sets_clear = access_wdata_q[1];
  always_comb begin
    refused = 1'b0;
    if (select_status || select_drop_count) begin
      refused = 1'b1;
    end else if (select_ratio || select_chain_limit || select_bitpos) begin
      refused = ~disabled_idle;
    end else if (select_ctrl) begin
      refused = (sets_enable | sets_clear) & ~disabled_idle;
    end
  end

  assign access_error = ~mapped | (access_write_q & refused);
  assign commit = access_q & access_write_q & ~access_error;
  assign start_clear = commit & select_ctrl & sets_enable & (clear_owed_q | sets_clear);

  // Select the read value
  assign bitpos_table_read = bitpos_q[bitpos_table_q];
  assign bitpos_read = bitpos_word_q == 2'd0 ? bitpos_table_read[31:0]
                     : bitpos_word_q == 2'd1 ? bitpos_table_read[63:32]
                     : {24'd0, bitpos_table_read[71:64]};
  assign clearing = clear_busy_q | (|stat_clearing);
  always_comb begin
    read_value = '0;
    if (select_ctrl) begin
      read_value[0] = enable_q;
    end else if (select_status) begin
      read_value[8:0] = {clear_owed_q, stat_pool_full, |stat_pool_full, clearing, engine_idle, enable_q};
    end else if (select_ratio) begin
      read_value[7:0] = ratio_q;
    end else if (select_chain_limit) begin
      read_value[2:0] = chain_limit_q;
    end else if (select_drop_count) begin
      read_value[15:0] = drop_count_q;
    end else if (select_bitpos) begin
      read_value = bitpos_read;
    end
  end

  // Load the answer as the acknowledge rises
  // No reset here: an rst_n pulse while the acknowledge crosses to pclk must
  // leave the answer that the APB side is about to take.
  always_ff @(posedge clk) begin
    if (access_q) begin
      error_q <= access_error;
      rdata_q <= (access_write_q || access_error) ? '0 : read_value;
    end
  end

  // Write the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_q <= RATIO_RESET;
      chain_limit_q <= CHAIN_LIMIT_RESET;
      for (int t = 0; t < 4; t++) begin
        for (int k = 0; k < 9; k++) begin
          bitpos_q[t][8*k +: 8] <= 8'((64 * t + 7 * k) % 256);
        end
      end
    end else if (commit) begin
      if (select_ratio) begin
        ratio_q <= access_wdata_q[7:0];
      end
      if (select_chain_limit) begin
        chain_limit_q <= access_wdata_q[2:0];
      end
      if (select_bitpos) begin
        case (bitpos_word_q)
          2'd0: bitpos_q[bitpos_table_q][31:0] <= access_wdata_q;
          2'd1: bitpos_q[bitpos_table_q][63:32] <= access_wdata_q;
          default: bitpos_q[bitpos_table_q][71:64] <= access_wdata_q[7:0];
        endcase
      end
    end
  end

  // Work out the next enable and clear state
  assign clear_done = &clearing_seen_q & ~(|stat_clearing);
  always_comb begin
    enable_d = enable_q;
    if (commit && select_ctrl) begin
      enable_d = enable_written;
    end
    clear_busy_d = clear_busy_q;
    if (start_clear) begin
      clear_busy_d = 1'b1;
    end else if (clear_done) begin
      clear_busy_d = 1'b0;
    end
  end

  // Track enable, owed clear and the clear in progress
  // A clear counts as done once every table has shown stat_clearing high and
  // then low. The tables answer cfg_clear from the third cycle after
  // start_clear, and until then stat_clearing can still show the clear that
  // was running before, so clearing_seen_q is held at 0 over those cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      clear_owed_q <= 1'b0;
      clear_busy_q <= 1'b0;
      clearing_seen_q <= '0;
      cfg_clear_q <= 1'b0;
      cfg_clear_late_q <= 1'b0;
      query_enable_q <= 1'b0;
    end else begin
      enable_q <= enable_d;
      clear_busy_q <= clear_busy_d;
      cfg_clear_q <= start_clear;
      cfg_clear_late_q <= cfg_clear_q;
      query_enable_q <= enable_d & ~clear_busy_d & ~(|stat_clearing);

      if (start_clear) begin
        clear_owed_q <= 1'b0;
      end else if (commit && (select_bitpos || (select_ctrl && sets_clear))) begin
        clear_owed_q <= 1'b1;
      end

      if (start_clear || cfg_clear_q || cfg_clear_late_q) begin
        clearing_seen_q <= '0;
      end else begin
        clearing_seen_q <= clearing_seen_q | stat_clearing;
      end
    end
  end

  // Count dropped inserts
  assign drop_events = 3'(stat_drop[0]) + 3'(stat_drop[1]) + 3'(stat_drop[2]) + 3'(stat_drop[3]);
  assign drop_sum = {1'b0, drop_count_q} + 17'(drop_events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= '0;
    end else if (start_clear) begin
      drop_count_q <= '0;
    end else if (drop_sum[16]) begin
      drop_count_q <= '1;
    end else begin
      drop_count_q <= drop_sum[15:0];
    end
  end

  assign reg_ack = ack_q;
  assign reg_error = error_q;
  assign reg_rdata = rdata_q;

  assign enable = enable_q;
  assign query_enable = query_enable_q;
  assign ratio = ratio_q;
  assign chain_limit = chain_limit_q;
  assign bitpos0 = bitpos_q[0];
  assign bitpos1 = bitpos_q[1];
  assign bitpos2 = bitpos_q[2];
  assign bitpos3 = bitpos_q[3];
  assign cfg_clear = cfg_clear_q;

endmodule
