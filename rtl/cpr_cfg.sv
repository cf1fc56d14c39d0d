// Configuration decoder: packet handling, register sets, status reply and activation at eq_sync.
module cpr_cfg (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,        // synchronizer output, one edge ahead of rst
  input  logic         scan_en,

  // CONFIGURATION CHANNEL
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,

  // ACTIVATION
  input  logic         row_valid,        // input register
  input  logic         row_sync,
  output logic         activate,         // the input register holds the restart row
  output logic         restart,          // registered, the restart row is in the tag register

  // SETTINGS
  output logic [5:0]   pattern_length,   // active set, or the pending set while activate is high
  output logic [159:0] slots,            // slot s at [5s+4:5s], same selection as pattern_length
  output logic [5:0]   window_m,
  output logic [4:0]   window_k,
  output logic [6:0]   slip_depth,
  output logic [7:0]   anchor_depth,
  output logic [7:0]   search_depth
);

  localparam logic [2:0] OP_WRITE   = 3'd0;
  localparam logic [2:0] OP_APPLY   = 3'd1;
  localparam logic [2:0] OP_REQUEST = 3'd2;
  localparam logic [2:0] OP_STATUS  = 3'd3;

  localparam int SET_BITS = 184;

  // REGISTER SETS
  // A set is packed as {slots, D_p, K, M, L}.
  function automatic logic [SET_BITS-1:0] default_set();
    default_set = {160'd0, 7'd16, 5'd4, 6'd4, 6'd1};
  endfunction

  function automatic logic set_legal(input logic [SET_BITS-1:0] set);
    logic [5:0] length;
    logic [5:0] window;
    logic [6:0] depth;
    logic [1:0] slot_class;
    logic       slot_pilot;
    length    = set[5:0];
    window    = set[11:6];
    depth     = set[23:17];
    set_legal = (length >= 6'd1) && (length <= 6'd32) && (window <= 6'd31) && (depth >= 7'd8) && (depth <= 7'd64);
    for (int slot = 0; slot < 32; slot++) begin
      slot_class = set[24 + 5*slot +: 2];
      slot_pilot = set[24 + 5*slot + 2];
      if (6'(slot) < length && (slot_class == 2'd3 || (slot_pilot && slot_class != 2'd0)))
        set_legal = 1'b0;
    end
  endfunction

  logic [SET_BITS-1:0] shadow_set;
  logic [SET_BITS-1:0] pending_set;
  logic [SET_BITS-1:0] active_set;
  logic                pending;

  // INPUT SKID BUFFER
  logic [31:0] in_word [2];
  logic [1:0]  in_write;
  logic [1:0]  in_read;
  logic        in_push;
  logic        in_pop;
  logic [1:0]  next_in_write;
  logic [1:0]  next_in_read;
  logic [31:0] word;
  logic        word_present;

  assign in_push       = cfg_in_valid & cfg_in_ready;
  assign next_in_write = in_write + 2'(in_push);
  assign next_in_read  = in_read + 2'(in_pop);
  assign word          = in_word[in_read[0]];
  assign word_present  = (in_write != in_read);

  always_ff @(posedge clk) begin
    if (in_push)
      in_word[in_write[0]] <= cfg_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_write <= '0;
      in_read  <= '0;
    end else begin
      in_write <= next_in_write;
      in_read  <= next_in_read;
    end
  end

  // cfg_in_ready follows the synchronizer output, one edge ahead of the rest, so no word is taken by logic in reset.
  always_ff @(posedge clk) begin
    if (rst_early | rst)
      cfg_in_ready <= 1'b0;
    else
      cfg_in_ready <= (2'(next_in_write - next_in_read) < 2'd2);
  end

  // OUTPUT QUEUE AND REGISTER
  // cfg_out_ready reaches only the load enable of the output register and its read pointer.
  logic [31:0] out_word [4];
  logic [2:0]  out_write;
  logic [2:0]  out_read;
  logic        out_room;
  logic        out_load;

  assign out_room = (3'(out_write - out_read) <= 3'd2);
  assign out_load = ~cfg_out_valid | cfg_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_out_valid <= 1'b0;
      out_read      <= '0;
    end else if (out_load) begin
      cfg_out_valid <= (out_write != out_read);
      if (out_write != out_read)
        out_read <= out_read + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load)
      cfg_out_data <= out_word[out_read[1:0]];
  end

  // DECODER
  logic       packet_open;
  logic [7:0] remaining;
  logic [5:0] address;
  logic       packet_write;
  logic       packet_forward;
  logic [4:0] status;

  logic        header;
  logic        broadcast;
  logic [4:0]  hop;
  logic [2:0]  opcode;
  logic [7:0]  length;
  logic [7:0]  tag;
  logic        mapped;
  logic [1:0]  emit_count;
  logic [31:0] emit_first;
  logic [31:0] emit_second;
  logic        open_write;
  logic        open_forward;
  logic        do_apply;
  logic        do_write;
  logic [4:0]  status_set;
  logic        status_clear;

  assign header    = word[31];
  assign broadcast = word[30];
  assign hop       = word[29:25];
  assign opcode    = word[24:22];
  assign length    = word[15:8];
  assign tag       = word[7:0];
  assign mapped    = (address <= 6'h02) || (address >= 6'h20);
  assign in_pop    = word_present & out_room;

  always_comb begin
    emit_count   = 2'd0;
    emit_first   = word;
    emit_second  = '0;
    open_write   = 1'b0;
    open_forward = 1'b0;
    do_apply     = 1'b0;
    do_write     = 1'b0;
    status_set   = '0;
    status_clear = 1'b0;
    if (header) begin
      if (packet_open)
        status_set[2] = 1'b1;
      if (opcode == OP_STATUS) begin
        open_forward = 1'b1;
        emit_count   = 2'd1;
      end else if (broadcast) begin
        open_forward = 1'b1;
        emit_count   = 2'd1;
        if (opcode == OP_WRITE)
          open_write = 1'b1;
        else if (opcode == OP_APPLY)
          do_apply = 1'b1;
      end else if (hop != 5'd0) begin
        open_forward = 1'b1;
        emit_count   = 2'd1;
        emit_first   = {word[31:30], hop - 5'd1, word[24:0]};
      end else if (opcode == OP_WRITE) begin
        open_write = 1'b1;
      end else if (opcode == OP_APPLY) begin
        do_apply = 1'b1;
      end else if (opcode == OP_REQUEST) begin
        // The reply shows the sticky bits after this header, a cut-short packet included.
        emit_count   = 2'd2;
        emit_first   = {1'b1, 1'b0, 5'd0, OP_STATUS, 6'd0, 8'd1, tag};
        emit_second  = {26'd0, pending, status | status_set};
        status_clear = 1'b1;
      end else begin
        status_set[4] = 1'b1;
      end
    end else if (!packet_open) begin
      status_set[3] = 1'b1;
    end else begin
      emit_count = 2'(packet_forward);
      if (packet_write) begin
        if (mapped)
          do_write = 1'b1;
        else
          status_set[1] = 1'b1;
      end
    end
    if (do_apply && !set_legal(shadow_set))
      status_set[0] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open    <= 1'b0;
      remaining      <= '0;
      address        <= '0;
      packet_write   <= 1'b0;
      packet_forward <= 1'b0;
      status         <= '0;
      out_write      <= '0;
    end else if (in_pop) begin
      if (header) begin
        packet_open    <= (length != 8'd0);
        remaining      <= length;
        address        <= word[21:16];
        packet_write   <= open_write;
        packet_forward <= open_forward;
      end else if (packet_open) begin
        packet_open <= (remaining != 8'd1);
        remaining   <= remaining - 8'd1;
        address     <= address + 6'd1;
      end
      status    <= status_clear ? 5'd0 : (status | status_set);
      out_write <= out_write + 3'(emit_count);
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop && emit_count != 2'd0)
      out_word[out_write[1:0]] <= emit_first;
    if (in_pop && emit_count == 2'd2)
      out_word[2'(out_write[1:0] + 2'd1)] <= emit_second;
  end

  // SHADOW WRITES
  // The shadow set loads only at reset and at a local write, so it has a clock gate of its own. Its fields are
  // narrower than the 8 bits that synthesis gates, and without it all 184 flops took every edge.
  logic [30:0] data;
  logic        shadow_clk;

  assign data = word[30:0];

  cpr_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (rst | (in_pop & do_write)),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_set <= default_set();
    end else if (in_pop && do_write) begin
      case (address)
        6'h00: shadow_set[5:0] <= data[5:0];
        6'h01: begin
          shadow_set[11:6]  <= data[5:0];
          shadow_set[16:12] <= data[12:8];
        end
        6'h02: shadow_set[23:17] <= data[6:0];
        default: begin
          // One compare per slot, because a part-select at a variable offset on the left of an assignment
          // is written back by the mutation tools as a shift that the simulator reads out of range.
          for (int slot = 0; slot < 32; slot++)
            if (address[4:0] == 5'(slot))
              shadow_set[24 + 5*slot +: 5] <= data[4:0];
        end
      endcase
    end
  end

  // PENDING AND ACTIVE SETS
  assign activate = row_valid & row_sync & pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending     <= 1'b0;
      pending_set <= default_set();
      active_set  <= default_set();
      restart     <= 1'b0;
    end else begin
      restart <= activate;
      if (activate)
        active_set <= pending_set;
      if (in_pop && do_apply && set_legal(shadow_set)) begin
        pending     <= 1'b1;
        pending_set <= shadow_set;
      end else if (activate) begin
        pending <= 1'b0;
      end
    end
  end

  // OUTPUTS
  logic [SET_BITS-1:0] pattern_set;

  assign pattern_set    = activate ? pending_set : active_set;
  assign pattern_length = pattern_set[5:0];
  assign slots          = pattern_set[183:24];
  assign window_m       = active_set[11:6];
  assign window_k       = active_set[16:12];
  assign slip_depth     = active_set[23:17];
  assign anchor_depth   = {2'b00, active_set[11:6]} + 8'd19;
  assign search_depth   = {6'd0, active_set[16:15]} + 8'(active_set[14:12] != 3'd0) + 8'd13;

endmodule
