package resharder_tb_pkg;

  import resharder_model_pkg::*;

  // xorshift generator, so a seed gives the same traffic in every simulator
  class tb_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // one command with its block, as the sources send them
  class tb_job;
    int unsigned id;
    int unsigned slice;
    resharder_command command;
    logic [63:0] command_beat[$];
    bit command_last[$];
    logic [255:0] block_beat[$];
    bit block_last[$];
    chunk_t chunk[$];
    int unsigned received;
    bit has_block;
    int unsigned command_taken;
    int unsigned block_taken;
    longint first_edge;
    longint last_edge;
    longint beat_edge[$];
    longint command_edge;
    longint output_first_edge;
    longint output_last_edge;
    int unsigned output_beats;
    bit paused;
    int unsigned hold;

    function new(int unsigned id);
      this.id = id;
      command_taken = 0;
      block_taken = 0;
      has_block = 0;
      received = 0;
      first_edge = -1;
      last_edge = -1;
      command_edge = -1;
      output_first_edge = -1;
      output_last_edge = -1;
      output_beats = 0;
      paused = 0;
      hold = 0;
    endfunction

    function void set_command(resharder_command command, int unsigned last_at = 2, int unsigned extra = 0);
      this.command = command;
      this.slice = command.slice;
      command_beat.delete();
      command_last.delete();
      for (int i = 0; i <= last_at + extra; i++) begin
        command_beat.push_back(i < 3 ? command.beat(i) : command.beat(2) ^ 64'(i));
        command_last.push_back(i == last_at + extra);
      end
    endfunction

    // random chunks packed four to a beat; beats sets an early or late tlast
    function void make_block(tb_random random, int beats = -1);
      int unsigned count = command.chunks();
      int unsigned natural = command.beats();
      has_block = 1;
      chunk.delete();
      block_beat.delete();
      block_last.delete();
      for (int n = 0; n < count; n++)
        chunk.push_back(random.next());
      if (beats < 0)
        beats = natural > 0 ? natural : 1;
      for (int b = 0; b < beats; b++) begin
        logic [255:0] data;
        for (int k = 0; k < 4; k++) begin
          int n = 4 * b + k;
          data[64*k +: 64] = n < count ? chunk[n] : random.next();
        end
        block_beat.push_back(data);
        block_last.push_back(b == beats - 1);
      end
      received = 4 * beats < count ? 4 * beats : count;
    endfunction

    function bit started();
      return command_taken > 0 || block_taken > 0;
    endfunction
  endclass

  class tb_ring_packet;
    int unsigned id;
    logic [7:0] data[8];
    logic [7:0] reply[8];
    longint edge_in[8];
    longint edge_out;
    bit done;
    bit lost;

    function new(int unsigned id, logic [7:0] command, int unsigned node, int unsigned address, logic [31:0] value);
      this.id = id;
      data[0] = command;
      data[1] = 8'(node);
      data[2] = address[15:8];
      data[3] = address[7:0];
      data[4] = value[31:24];
      data[5] = value[23:16];
      data[6] = value[15:8];
      data[7] = value[7:0];
      done = 0;
      lost = 0;
    endfunction

    function int unsigned address();
      return {data[2], data[3]};
    endfunction

    function logic [31:0] value_out();
      return {reply[4], reply[5], reply[6], reply[7]};
    endfunction

    function logic [31:0] value_in();
      return {data[4], data[5], data[6], data[7]};
    endfunction
  endclass

endpackage
