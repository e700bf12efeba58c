package adrift_pkg;

  localparam int PASS_WIDTH = 16;

  localparam logic [1:0] CDM_FD2 = 2'd1;
  localparam logic [1:0] CDM_4 = 2'd2;
  localparam logic [1:0] CDM_8 = 2'd3;

  typedef struct packed {
    logic [4:0]  row;
    logic        half;
    logic [5:0]  ports;
    logic [1:0]  cdm;
    logic [8:0]  rb_start;
    logic [6:0]  rb_count;
    logic [7:0]  slot;
    logic [3:0]  l0;
    logic [3:0]  l1;
    logic [9:0]  n_id;
    logic [5:0]  win_late;
    logic [5:0]  win_early;
    logic [15:0] threshold;
    logic [2:0]  sb_log2;
  } settings_t;

  // csi-rs location table, rows 3 to 18
  function automatic logic [5:0] row_ports(input logic [4:0] row);
    case (row)
      5'd3: return 6'd2;
      5'd4, 5'd5: return 6'd4;
      5'd6, 5'd7, 5'd8: return 6'd8;
      5'd9, 5'd10: return 6'd12;
      5'd11, 5'd12: return 6'd16;
      5'd13, 5'd14, 5'd15: return 6'd24;
      5'd16, 5'd17, 5'd18: return 6'd32;
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic [1:0] row_cdm(input logic [4:0] row);
    case (row)
      5'd8, 5'd10, 5'd12, 5'd14, 5'd17: return CDM_4;
      5'd15, 5'd18: return CDM_8;
      default: return CDM_FD2;
    endcase
  endfunction

  function automatic logic row_half_ok(input logic [4:0] row);
    return row == 5'd3 || (row >= 5'd11 && row <= 5'd18);
  endfunction

  // rows 13, 14, 16 and 17 use the symbol pairs l0, l0+1 and l1, l1+1
  function automatic logic row_uses_l1(input logic [4:0] row);
    return row == 5'd13 || row == 5'd14 || row == 5'd16 || row == 5'd17;
  endfunction

  // symbols counted from l0 on the other rows
  function automatic logic [2:0] row_span(input logic [4:0] row);
    case (row)
      5'd3, 5'd4, 5'd6, 5'd9: return 3'd1;
      5'd15, 5'd18: return 3'd4;
      default: return 3'd2;
    endcase
  endfunction

  // symbol slot of a beat from its position in the rb (two members, same group)
  function automatic logic [1:0] slot_of_beat(input logic [4:0] row, input logic [3:0] beat);
    logic [3:0] group;
    logic [1:0] set;
    case (row_cdm(row))
      CDM_4: group = {1'b0, beat[3:1]};
      CDM_8: group = {2'b0, beat[3:2]};
      default: group = beat;
    endcase
    case (row)
      5'd5: set = group[1:0];
      5'd7, 5'd8: set = {1'b0, group[1]};
      5'd10, 5'd13, 5'd14: set = group >= 4'd9 ? 2'd3 : group >= 4'd6 ? 2'd2 : group >= 4'd3 ? 2'd1 : 2'd0;
      5'd11, 5'd12, 5'd16, 5'd17: set = group[3:2];
      default: set = 2'd0;
    endcase
    case (row_cdm(row))
      CDM_4: return {set[0], beat[0]};
      CDM_8: return beat[1:0];
      default: return set;
    endcase
  endfunction

endpackage
