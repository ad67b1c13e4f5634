// Runs the reference model on hand-worked update cases read from a text file.
module l2p_tb_ref_check;

  import l2p_pkg::*;
  import l2p_ref_pkg::*;

  string path;
  int file;
  int line_number;
  int cases;
  int failures;

  // CASE STATE
  string case_name;
  segment_map_t initial_map;
  segment_map_t expected_map;
  upd_req_t request;
  bit cached;
  bit superblock_rule;
  logic [2:0] expected_status;
  bit in_result;

  function automatic logic [2:0] status_code(string name);
    case (name)
      "OK": return ST_OK;
      "STALE": return ST_STALE;
      "FULL": return ST_FULL;
      "MISS": return ST_MISS;
      "RANGE": return ST_RANGE;
      default: return 3'd7;
    endcase
  endfunction

  function automatic logic [3:0] opcode_code(string name);
    case (name)
      "WRITE": return OP_WRITE;
      "TRIM": return OP_TRIM;
      "GC_MOVE": return OP_GC_MOVE;
      default: return 4'(name.atoi());
    endcase
  endfunction

  function automatic segment_map_t append(segment_map_t map, extent_t value);
    map.image[int'(map.count)*EXTENT_W +: EXTENT_W] = value;
    map.count = map.count + 1;
    return map;
  endfunction

  task automatic run_case();
    segment_map_t actual;
    logic [2:0] status;
    string difference;
    string problem;

    cases++;
    problem = check_map(initial_map);
    if (problem != "") begin
      $display("ERROR case %s: initial map not well formed, %s", case_name, problem);
      failures++;
      return;
    end

    status = apply_update(initial_map, request, cached, superblock_rule, actual);
    if (status == ST_OK) begin
      difference = compare_maps(expected_map, actual);
    end else begin
      difference = compare_maps(initial_map, actual);
    end
    if (status != expected_status || difference != "") begin
      $display("ERROR case %s: status %0d, expected %0d %s", case_name, status, expected_status, difference);
      $display("  result   %s", format_map(actual));
      $display("  expected %s", format_map(expected_map));
      failures++;
    end
  endtask

  initial begin
    string text;
    string word;
    int start;
    int last;
    int fw;
    int count;
    int step;
    int length;
    int index;
    longint base;
    longint base_step;
    longint new_ppa;
    longint old_ppa;
    longint offset;
    int length_m1;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/ref_updates.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot read %s", path);
      $error("no case file");
      $finish;
    end

    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      line_number++;
      word = "";
      void'($sscanf(text, "%s", word));
      if (word == "" || word.substr(0, 0) == "#") begin
        continue;
      end

      case (word)
        "case": begin
          void'($sscanf(text, "case %s", case_name));
          initial_map = '0;
          expected_map = '0;
          request = '0;
          cached = 1'b1;
          superblock_rule = 1'b0;
          in_result = 1'b0;
        end
        "extent": begin
          void'($sscanf(text, "extent %d %d %h %d", start, last, base, fw));
          if (in_result) begin
            expected_map = append(expected_map, make_extent(start, last, PPA_W'(base), fw[0]));
          end else begin
            initial_map = append(initial_map, make_extent(start, last, PPA_W'(base), fw[0]));
          end
        end
        "pattern": begin
          void'($sscanf(text, "pattern %d %d %d %d %h %h %d", index, count, step, length, base, base_step, fw));
          for (int i = index; i < index + count; i++) begin
            if (in_result) begin
              expected_map = append(expected_map, make_extent(i*step, i*step + length - 1,
                                                              PPA_W'(base + i*base_step), fw[0]));
            end else begin
              initial_map = append(initial_map, make_extent(i*step, i*step + length - 1,
                                                            PPA_W'(base + i*base_step), fw[0]));
            end
          end
        end
        "replace": begin
          void'($sscanf(text, "replace %d %d %d %h %d", index, start, last, base, fw));
          expected_map.image[index*EXTENT_W +: EXTENT_W] = make_extent(start, last, PPA_W'(base), fw[0]);
        end
        "remove": begin
          void'($sscanf(text, "remove %d", index));
          for (int i = index; i < SEGMENT_EXTENTS - 1; i++) begin
            expected_map.image[i*EXTENT_W +: EXTENT_W] = expected_map.image[(i+1)*EXTENT_W +: EXTENT_W];
          end
          expected_map.count = expected_map.count - 1;
        end
        "cached": begin
          void'($sscanf(text, "cached %d", fw));
          cached = fw[0];
        end
        "superblock": begin
          superblock_rule = 1'b1;
        end
        "update": begin
          void'($sscanf(text, "update %s %d %d %h %h", word, offset, length_m1, new_ppa, old_ppa));
          request.opcode = opcode_code(word);
          request.lba = {20'h00005, 14'(offset)};
          request.length_m1 = OFFSET_W'(length_m1);
          request.new_ppa = PPA_W'(new_ppa);
          request.old_ppa = PPA_W'(old_ppa);
        end
        "status": begin
          void'($sscanf(text, "status %s", word));
          expected_status = status_code(word);
          if (expected_status == 3'd7) begin
            $display("ERROR line %0d: unknown status %s", line_number, word);
            failures++;
          end
        end
        "result": begin
          in_result = 1'b1;
        end
        "end": begin
          run_case();
        end
        default: begin
          $display("ERROR line %0d: cannot read '%s'", line_number, word);
          failures++;
        end
      endcase
    end
    $fclose(file);

    $display("reference model: %0d cases, %0d failed", cases, failures);
    if (failures != 0 || cases == 0) begin
      $display("BENCH FAIL");
      $error("reference model cases failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
