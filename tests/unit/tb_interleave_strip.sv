// Interleave strip unit test

module tb_interleave_strip;

  localparam int TRIALS_PER_CODE = 4000;

  logic [45:0] offset;
  logic [3:0]  ways;
  logic [2:0]  granularity;
  logic [3:0]  position;
  logic [22:0] page;
  logic [14:0] page_offset;
  logic        position_error;
  logic        range_error;

  int failures = 0;
  int range_seen = 0;
  int position_errors_seen = 0;

  gtr_interleave_strip u_strip (
    .offset        (offset),
    .ways          (ways),
    .granularity   (granularity),
    .position      (position),
    .page          (page),
    .page_offset   (page_offset),
    .position_error(position_error),
    .range_error   (range_error)
  );

  function automatic int ways_count(input logic [3:0] code);
    case (code)
      4'd0: return 1;
      4'd1: return 2;
      4'd2: return 4;
      4'd3: return 8;
      4'd4: return 16;
      4'd8: return 3;
      4'd9: return 6;
      4'd10: return 12;
      default: return 0;
    endcase
  endfunction

  // compare with plain arithmetic on 64-byte lines
  task automatic check(input logic [45:0] line, input logic [3:0] code, input logic [2:0] g,
                       input logic use_expected_position, input logic [3:0] other_position);
    longint unsigned granule_lines;
    longint unsigned chunk;
    longint unsigned count;
    longint unsigned expected_position;
    longint unsigned dpa_line;
    logic [3:0]      applied_position;

    granule_lines = 64'd4 << g;
    chunk = 64'(line) / granule_lines;
    count = 64'(ways_count(code));
    expected_position = chunk % count;
    dpa_line = (chunk / count) * granule_lines + 64'(line) % granule_lines;
    applied_position = use_expected_position ? 4'(expected_position) : other_position;

    offset = line;
    ways = code;
    granularity = g;
    position = applied_position;
    #1;

    if (page != dpa_line[37:15] || page_offset != dpa_line[14:0]
        || range_error != (dpa_line[45:38] != 0)
        || position_error != (64'(applied_position) != expected_position)) begin
      if (failures < 10) begin
        $display("FAIL offset %h ways %0d granularity %0d position %0d: page %h offset %h range %b error %b, expected page %h offset %h dpa %h position %0d",
                 line, count, g, applied_position, page, page_offset, range_error, position_error,
                 dpa_line[37:15], dpa_line[14:0], dpa_line, expected_position);
      end
      failures++;
    end
    if (range_error) begin
      range_seen++;
    end
    if (position_error) begin
      position_errors_seen++;
    end
  endtask

  initial begin
    logic [3:0]  code;
    logic [45:0] line;

    for (int code_index = 0; code_index < 16; code_index++) begin
      code = 4'(code_index);
      if (ways_count(code) != 0) begin
        for (int g = 0; g < 7; g++) begin
          // try the extremes of the offset
          check(46'd0, code, 3'(g), 1'b1, 4'd0);
          check('1, code, 3'(g), 1'b1, 4'd0);
          for (int trial = 0; trial < TRIALS_PER_CODE; trial++) begin
            line = 46'({$urandom, $urandom});
            // Shorten most offsets so that both sides of the 16 TiB limit are reached.
            line = line >> ($urandom % 46);
            check(line, code, 3'(g), ($urandom % 4) != 0, 4'($urandom));
          end
        end
        $display("tb_interleave_strip: %0d ways done", ways_count(code));
      end
    end

    if (range_seen == 0 || position_errors_seen == 0) begin
      $display("FAIL: no range error or position error was produced");
      failures++;
    end
    if (failures == 0) begin
      $display("tb_interleave_strip: PASS");
    end else begin
      $display("tb_interleave_strip: FAIL, %0d mismatches", failures);
    end
    $finish;
  end

endmodule
