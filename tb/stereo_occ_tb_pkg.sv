// Vector files, expected frames and random numbers for the stereo_occ testbench
`timescale 1ns/1ps

package stereo_occ_tb_pkg;

  // One AHB-Lite transfer and what the slave answered
  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [11:0] address;
    bit [31:0] data;
    bit        error;
    bit        error_first;
    int        waits;
  } ahb_transfer_t;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;

  // xorshift32, so that every simulator draws the same sequence for a seed
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e37_79b9 + 32'h6d2b_79f5;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // One frame written by the reference model
  class frame_vectors;
    string name;
    string problem;
    int width;
    int rows;
    int thresh_left;
    int thresh_right;
    int disp_range;
    int pairs_in;
    int results_out;
    int occ_left;
    int disocc_left;
    int occ_right;
    int disocc_right;
    logic [7:0] luma_left[];
    logic [7:0] luma_right[];
    logic [7:0] disp_left[];
    logic [1:0] class_left[];
    logic [7:0] disp_right[];
    logic [1:0] class_right[];

    function new(string file_name);
      name = file_name;
      problem = "";
    endfunction

    function bit load(string folder);
      string path;
      string line;
      int file;
      int fields;
      int header[11];
      int left;
      int right;
      int values[4];
      int counted[4];

      path = {folder, "/", name, ".txt"};
      file = $fopen(path, "r");
      if (file == 0) begin
        problem = {"cannot open ", path};
        return 0;
      end

      if ($fgets(line, file) == 0 || line.len() == 0 || line[0] != "#") begin
        problem = {path, ": first line is not the generator's comment"};
        $fclose(file);
        return 0;
      end

      void'($fgets(line, file));
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d", header[0], header[1], header[2],
                       header[3], header[4], header[5], header[6], header[7], header[8], header[9], header[10]);
      if (fields != 11) begin
        problem = {path, ": header line does not hold 11 numbers"};
        $fclose(file);
        return 0;
      end
      width = header[0];
      rows = header[1];
      thresh_left = header[2];
      thresh_right = header[3];
      disp_range = header[4];
      pairs_in = header[5];
      results_out = header[6];
      occ_left = header[7];
      disocc_left = header[8];
      occ_right = header[9];
      disocc_right = header[10];

      if (width < 256 || width > 4096 || width % 16 != 0 || rows < 1 || rows > 4096
          || pairs_in < 0 || pairs_in > width * rows
          || results_out != width * ((pairs_in + width - 1) / width)) begin
        problem = $sformatf("%s: header %0d x %0d with %0d pairs in and %0d results out is not consistent",
                            path, width, rows, pairs_in, results_out);
        $fclose(file);
        return 0;
      end

      luma_left = new[pairs_in];
      luma_right = new[pairs_in];
      for (int index = 0; index < pairs_in; index++) begin
        if ($fgets(line, file) == 0 || $sscanf(line, "%h %h", left, right) != 2) begin
          problem = $sformatf("%s: input pair %0d is missing or unreadable", path, index);
          $fclose(file);
          return 0;
        end
        luma_left[index] = left[7:0];
        luma_right[index] = right[7:0];
      end

      disp_left = new[results_out];
      class_left = new[results_out];
      disp_right = new[results_out];
      class_right = new[results_out];
      counted = '{0, 0, 0, 0};
      for (int index = 0; index < results_out; index++) begin
        if ($fgets(line, file) == 0
            || $sscanf(line, "%h %h %h %h", values[0], values[1], values[2], values[3]) != 4
            || values[1] > 2 || values[3] > 2) begin
          problem = $sformatf("%s: result %0d is missing or unreadable", path, index);
          $fclose(file);
          return 0;
        end
        disp_left[index] = values[0][7:0];
        class_left[index] = values[1][1:0];
        disp_right[index] = values[2][7:0];
        class_right[index] = values[3][1:0];
        counted[0] += int'(values[1] == 1);
        counted[1] += int'(values[1] == 2);
        counted[2] += int'(values[3] == 1);
        counted[3] += int'(values[3] == 2);
      end
      $fclose(file);

      if (counted[0] != occ_left || counted[1] != disocc_left
          || counted[2] != occ_right || counted[3] != disocc_right) begin
        problem = {path, ": header counts disagree with the listed classes"};
        return 0;
      end
      return 1;
    endfunction

    function bit same_input(frame_vectors other);
      if (other.width != width || other.rows != rows || other.pairs_in != pairs_in)
        return 0;
      for (int index = 0; index < pairs_in; index++)
        if (other.luma_left[index] !== luma_left[index] || other.luma_right[index] !== luma_right[index])
          return 0;
      return 1;
    endfunction
  endclass

  // A frame that the block is expected to process, with the outcomes it may give
  class frame_expect;
    int id;
    string label;
    frame_vectors outcomes[$];
    bit consistent[$];
    string mismatch[$];
    int width;
    int pairs_in;
    int results_out;
    bit early;
    bit processed;
    int received;
    int taken;
    longint take_index[];
    longint first_take_cycle;
    longint last_take_cycle;
    realtime first_take_time;
    bit abandoned;
    bit done;
    int chosen;

    function new(int number, frame_vectors vectors, bit ends_early);
      id = number;
      early = ends_early;
      label = vectors.name;
      width = vectors.width;
      pairs_in = vectors.pairs_in;
      results_out = vectors.results_out;
      take_index = new[pairs_in];
      add_outcome(vectors);
      received = 0;
      taken = 0;
      first_take_cycle = -1;
      last_take_cycle = -1;
      first_take_time = 0.0;
      processed = 1;
      abandoned = 0;
      done = (results_out == 0);
      chosen = 0;
    endfunction

    function void add_outcome(frame_vectors vectors);
      outcomes.push_back(vectors);
      consistent.push_back(1);
      mismatch.push_back("");
      if (outcomes.size() > 1)
        label = {label, " or ", vectors.name};
    endfunction

    function int x_of(int index);
      return index % width;
    endfunction

    function int y_of(int index);
      return index / width;
    endfunction

    // Compares one result with every outcome still possible, and returns 0 once none is left
    function bit check_result(logic [7:0] disp_left, logic [1:0] class_left,
                              logic [7:0] disp_right, logic [1:0] class_right);
      bit any;
      frame_vectors vectors;

      any = 0;
      for (int outcome = 0; outcome < outcomes.size(); outcome++) begin
        vectors = outcomes[outcome];
        if (consistent[outcome]
            && (disp_left !== vectors.disp_left[received] || class_left !== vectors.class_left[received]
                || disp_right !== vectors.disp_right[received] || class_right !== vectors.class_right[received])) begin
          consistent[outcome] = 0;
          mismatch[outcome] = $sformatf(
            "frame %s result %0d (x %0d, y %0d): got disp_left %0d class_left %0d disp_right %0d class_right %0d, expected %0d %0d %0d %0d",
            vectors.name, received, x_of(received), y_of(received), disp_left, class_left, disp_right, class_right,
            vectors.disp_left[received], vectors.class_left[received],
            vectors.disp_right[received], vectors.class_right[received]);
        end
        any |= consistent[outcome];
      end
      return any;
    endfunction

    function void choose();
      for (int outcome = outcomes.size() - 1; outcome >= 0; outcome--)
        if (consistent[outcome])
          chosen = outcome;
    endfunction
  endclass

endpackage
