module fdb_port_parser
  import fdb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  input  logic        rx_last,
  input  logic        rx_error,
  input  logic        enable,

  input  logic        context_free,
  input  logic        context_next,

  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  output logic        byte_error,
  output logic        tag_data,
  output logic        tag_final,
  output logic        tag_count_low,
  output logic        tag_context,

  output logic        lookup_new,
  output logic        lookup_profinet,
  output logic [1:0]  lookup_command,
  output logic        lookup_first,
  output logic [1:0]  lookup_bank,
  output logic [8:0]  lookup_row,
  output logic [21:0] lookup_tag,

  output logic        length_valid,
  output logic [10:0] length_value,

  output logic        frame_event,
  output logic        drop_event
);

  typedef enum logic [2:0] {
    PHASE_HEADER,
    PHASE_PROFINET,
    PHASE_ECAT,
    PHASE_DATAGRAM,
    PHASE_DATA,
    PHASE_COUNT,
    PHASE_REST
  } phase_t;

  // input register
  logic       receive_open;
  logic       in_valid;
  logic [7:0] in_data;
  logic       in_last;
  logic       in_error;
  logic       in_continued;
  logic       in_enable;

  // this register has no reset, so that it still follows the pins while the port is in reset
  always_ff @(posedge clk) begin
    receive_open <= rx_valid && !rx_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_last <= 1'b0;
      in_error <= 1'b0;
      in_continued <= 1'b0;
      in_enable <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_data <= rx_data;
      in_last <= rx_last;
      in_error <= rx_error;
      in_continued <= receive_open;
      in_enable <= enable;
    end
  end

  // frame acceptance
  logic accepting;
  logic dropping;
  logic first;
  logic keep;

  assign first = in_valid && !in_continued;
  assign keep = in_valid && (!in_continued || accepting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      dropping <= 1'b0;
    end else if (in_valid) begin
      accepting <= keep && !in_last;
      dropping <= !keep && !in_last;
    end
  end

  assign frame_event = first;
  assign drop_event = in_valid && !keep && !dropping;

  assign byte_valid = keep;
  assign byte_data = in_data;
  assign byte_last = in_last;
  // rx_error is read only with rx_last, and tx_error carries it there alone
  assign byte_error = in_error && in_last;

  // parser state
  phase_t      phase;
  logic [4:0]  offset;
  logic        vlan;
  logic        frame_enable;
  logic        frame_looked_up;
  logic [3:0]  step;
  logic [7:0]  type_high;
  logic [7:0]  key_0;
  logic [7:0]  key_1;
  logic [7:0]  key_2;
  logic [1:0]  command;
  logic        tracked;
  logic        datagram_context;
  logic        more;
  logic [10:0] remaining;

  phase_t      phase_now;
  logic [4:0]  offset_now;
  logic        vlan_now;
  logic        enable_now;
  logic        looked_up_now;

  assign phase_now = first ? PHASE_HEADER : phase;
  assign offset_now = first ? 5'd0 : offset;
  assign vlan_now = first ? 1'b0 : vlan;
  assign enable_now = first ? in_enable : frame_enable;
  assign looked_up_now = first ? 1'b0 : frame_looked_up;

  logic [15:0] ether_type;
  logic        type_position;
  logic        high_position;
  logic [1:0]  command_code;

  assign ether_type = {type_high, in_data};
  assign high_position = offset_now == (vlan_now ? 5'd16 : 5'd12);
  assign type_position = offset_now == (vlan_now ? 5'd17 : 5'd13);

  always_comb begin
    case (in_data)
      8'h0a: command_code = 2'd1;
      8'h0b: command_code = 2'd2;
      8'h0c: command_code = 2'd3;
      default: command_code = 2'd0;
    endcase
  end

  // lookup key and hash
  logic        profinet_key;
  logic        ecat_key;
  logic [31:0] key;
  logic        key_type;
  logic [10:0] hash;

  // a key byte never starts a frame, so its position is flagged as the byte before it is parsed,
  // which keeps the phase decode off the request choice
  logic        profinet_next;
  logic        ecat_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profinet_next <= 1'b0;
      ecat_next <= 1'b0;
    end else if (keep) begin
      profinet_next <= phase_now == PHASE_PROFINET && step == 4'd0 && !in_last;
      ecat_next <= phase_now == PHASE_DATAGRAM && step == 4'd4 && command != 2'd0 && !in_last;
    end
  end

  assign profinet_key = in_valid && in_continued && accepting && profinet_next;
  assign ecat_key = in_valid && in_continued && accepting && ecat_next;
  assign key = profinet_next ? {16'h0000, key_1, in_data} : {in_data, key_2, key_1, key_0};
  assign key_type = !profinet_next;
  assign hash = key[10:0] ^ key[21:11] ^ {key[31:22], key_type};

  assign lookup_new = (profinet_key || ecat_key) && context_free;
  assign lookup_profinet = profinet_key;
  assign lookup_command = profinet_key ? 2'd0 : command;
  assign lookup_first = !looked_up_now;
  assign lookup_bank = hash[1:0];
  assign lookup_row = hash[10:2];
  assign lookup_tag = {key_type, key[31:11]};

  assign length_valid = keep && phase_now == PHASE_DATAGRAM && step == 4'd7 && tracked;
  assign length_value = {in_data[2:0], remaining[7:0]};

  // byte tags
  logic in_data_field;
  logic in_count_field;

  assign in_data_field = keep && phase_now == PHASE_DATA && tracked;
  assign in_count_field = keep && phase_now == PHASE_COUNT && tracked;

  assign tag_data = in_data_field;
  assign tag_final = in_data_field && remaining == 11'd1;
  assign tag_count_low = in_count_field && step == 4'd0;
  assign tag_context = datagram_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_HEADER;
      offset <= '0;
      vlan <= 1'b0;
      frame_enable <= 1'b0;
      frame_looked_up <= 1'b0;
      step <= '0;
      type_high <= '0;
      key_0 <= '0;
      key_1 <= '0;
      key_2 <= '0;
      command <= '0;
      tracked <= 1'b0;
      datagram_context <= 1'b0;
      more <= 1'b0;
      remaining <= '0;
    end else if (keep) begin
      frame_enable <= enable_now;
      frame_looked_up <= looked_up_now || lookup_new;
      vlan <= vlan_now;
      phase <= phase_now;
      step <= step + 4'd1;

      if (offset_now != 5'd31) begin
        offset <= offset_now + 5'd1;
      end

      case (phase_now)
        PHASE_HEADER: begin
          if (high_position) begin
            type_high <= in_data;
          end
          if (type_position) begin
            step <= '0;
            if (!vlan_now && ether_type == 16'h8100) begin
              vlan <= 1'b1;
            end else if (enable_now && ether_type == 16'h8892) begin
              phase <= PHASE_PROFINET;
            end else if (enable_now && ether_type == 16'h88a4) begin
              phase <= PHASE_ECAT;
            end else begin
              phase <= PHASE_REST;
            end
          end
        end

        PHASE_PROFINET: begin
          key_1 <= in_data;
          if (step == 4'd1) begin
            phase <= PHASE_REST;
          end
        end

        PHASE_ECAT: begin
          if (step == 4'd1) begin
            step <= '0;
            phase <= (in_data[7:4] == 4'd1) ? PHASE_DATAGRAM : PHASE_REST;
          end
        end

        PHASE_DATAGRAM: begin
          case (step)
            4'd0: begin
              command <= command_code;
              tracked <= 1'b0;
            end
            4'd2: key_0 <= in_data;
            4'd3: key_1 <= in_data;
            4'd4: key_2 <= in_data;
            4'd5: begin
              tracked <= lookup_new;
              datagram_context <= context_next;
            end
            4'd6: remaining[7:0] <= in_data;
            4'd7: begin
              remaining[10:8] <= in_data[2:0];
              more <= in_data[7];
            end
            4'd9: begin
              step <= '0;
              phase <= (remaining == 11'd0) ? PHASE_COUNT : PHASE_DATA;
            end
            default: ;
          endcase
        end

        PHASE_DATA: begin
          remaining <= remaining - 11'd1;
          step <= '0;
          if (remaining == 11'd1) begin
            phase <= PHASE_COUNT;
          end
        end

        PHASE_COUNT: begin
          if (step == 4'd1) begin
            step <= '0;
            phase <= more ? PHASE_DATAGRAM : PHASE_REST;
          end
        end

        default: ;
      endcase

      if (in_last) begin
        phase <= PHASE_HEADER;
        offset <= '0;
        vlan <= 1'b0;
        step <= '0;
      end
    end
  end

  // the flagged key positions agree with the phase decode
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   profinet_key == (keep && phase_now == PHASE_PROFINET && step == 4'd1));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   ecat_key == (keep && phase_now == PHASE_DATAGRAM && step == 4'd5 && command != 2'd0));

  // a context is free whenever a lookup is made
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) profinet_key || ecat_key |-> context_free);

endmodule
