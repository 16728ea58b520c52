package resharder_model_pkg;

  localparam int TILE_CHUNKS = 256;
  localparam int FLIT_CHUNKS = 8;
  localparam int BEAT_CHUNKS = 4;
  localparam int CREDIT_MAX = 255;

  typedef logic [63:0] chunk_t;

  // status bits of the top
  localparam int STATUS_BOX_ERROR = 0;
  localparam int STATUS_PEER_ERROR = 1;
  localparam int STATUS_CREDIT_OVERFLOW = 2;
  localparam int STATUS_CREDIT_PEER_ERROR = 3;
  localparam int STATUS_CMD_ERROR = 4;

  class resharder_config;
    int unsigned ncut[3];
    int unsigned cut[3][16];
    int unsigned peer_base;
    int unsigned stride[3];

    function new();
      clear();
    endfunction

    function void clear();
      peer_base = 0;
      for (int axis = 0; axis < 3; axis++) begin
        ncut[axis] = 0;
        stride[axis] = 0;
        for (int i = 0; i < 16; i++)
          cut[axis][i] = 0;
      end
    endfunction

    function resharder_config copy();
      resharder_config other = new();
      other.peer_base = peer_base;
      for (int axis = 0; axis < 3; axis++) begin
        other.ncut[axis] = ncut[axis];
        other.stride[axis] = stride[axis];
        for (int i = 0; i < 16; i++)
          other.cut[axis][i] = cut[axis][i];
      end
      return other;
    endfunction

    function int unsigned used_cuts(int axis);
      return ncut[axis] > 16 ? 16 : ncut[axis];
    endfunction

    function int unsigned shard_index(int axis, int unsigned v);
      int unsigned count = 0;
      for (int i = 0; i < used_cuts(axis); i++)
        if (cut[axis][i] <= v)
          count++;
      return count;
    endfunction

    // end of the range that starts at v, exclusive
    function int unsigned range_end(int axis, int unsigned v, int unsigned high);
      int unsigned limit = high;
      for (int i = 0; i < used_cuts(axis); i++)
        if (cut[axis][i] > v && cut[axis][i] < limit)
          limit = cut[axis][i];
      return limit;
    endfunction

    function int unsigned peer_of(int unsigned x, int unsigned y, int unsigned z);
      int unsigned sum;
      sum = peer_base + shard_index(0, x) * stride[0] + shard_index(1, y) * stride[1] + shard_index(2, z) * stride[2];
      return sum % 128;
    endfunction

    // register images as written over the ring
    function logic [31:0] stride_word();
      return {9'd0, 7'(stride[2]), 1'b0, 7'(stride[1]), 1'b0, 7'(stride[0])};
    endfunction

    function logic [31:0] ncut_word();
      return {11'd0, 5'(ncut[2]), 3'd0, 5'(ncut[1]), 3'd0, 5'(ncut[0])};
    endfunction
  endclass

  class resharder_command;
    int unsigned low[3];
    int unsigned high[3];
    int unsigned slice;
    bit order;
    logic [63:0] base;
    logic [15:0] reserved0;
    logic [12:0] reserved1;

    function new();
      for (int axis = 0; axis < 3; axis++) begin
        low[axis] = 0;
        high[axis] = 1;
      end
      slice = 0;
      order = 0;
      base = '0;
      reserved0 = '0;
      reserved1 = '0;
    endfunction

    function logic [63:0] beat(int index);
      case (index)
        0: return {reserved0, 16'(low[2]), 16'(low[1]), 16'(low[0])};
        1: return {reserved1, order, 2'(slice), 16'(high[2]), 16'(high[1]), 16'(high[0])};
        default: return base;
      endcase
    endfunction

    // rebuild from three beats
    function void decode(logic [63:0] beat0, logic [63:0] beat1, logic [63:0] beat2);
      for (int axis = 0; axis < 3; axis++) begin
        low[axis] = beat0[16*axis +: 16];
        high[axis] = beat1[16*axis +: 16];
      end
      reserved0 = beat0[63:48];
      slice = beat1[49:48];
      order = beat1[50];
      reserved1 = beat1[63:51];
      base = beat2;
    endfunction

    function int extent(int axis);
      return int'(high[axis]) - int'(low[axis]);
    endfunction

    function bit well_formed();
      longint volume = 1;
      for (int axis = 0; axis < 3; axis++) begin
        if (extent(axis) < 1)
          return 0;
        volume = volume * extent(axis);
      end
      return volume <= TILE_CHUNKS;
    endfunction

    function int unsigned chunks();
      return well_formed() ? extent(0) * extent(1) * extent(2) : 0;
    endfunction

    function int unsigned beats();
      return (chunks() + BEAT_CHUNKS - 1) / BEAT_CHUNKS;
    endfunction

    function string describe();
      return $sformatf("box x %0d..%0d y %0d..%0d z %0d..%0d slice %0d order %0d",
                       low[0], high[0], low[1], high[1], low[2], high[2], slice, order);
    endfunction
  endclass

  class resharder_sub_block;
    int unsigned corner[3];
    int unsigned size[3];
    int unsigned peer;
    bit drop;
    bit last;

    function int unsigned chunks();
      return size[0] * size[1] * size[2];
    endfunction

    function int unsigned flits();
      return (chunks() + FLIT_CHUNKS - 1) / FLIT_CHUNKS;
    endfunction
  endclass

  class resharder_flit;
    chunk_t chunk[FLIT_CHUNKS];
    bit [FLIT_CHUNKS-1:0] known;
    int unsigned peer;
    int unsigned bytes;
    int unsigned credits;
    int unsigned block;
    bit first;
    int unsigned sub_block;
    int unsigned sub_size[3];
    bit order;
    int unsigned index;
    int unsigned count;
    // the highest chunk of the block that the flit carries, whose line the flit waits for
    int unsigned last_chunk;

    function logic [255:0] beat(int index);
      logic [255:0] data;
      for (int k = 0; k < BEAT_CHUNKS; k++)
        data[64*k +: 64] = chunk[BEAT_CHUNKS*index + k];
      return data;
    endfunction

    function bit [3:0] beat_known(int index);
      return known[BEAT_CHUNKS*index +: BEAT_CHUNKS];
    endfunction
  endclass

  class resharder_model;
    int unsigned num_peers;
    resharder_config cfg;

    resharder_flit expected[4][$];
    int credit[128];
    bit [4:0] status;
    bit length_error[4];
    bit length_error_known[4];
    longint unsigned flits_sent[4];
    logic [63:0] last_base;
    bit last_base_known;

    logic [63:0] pending_beat[3];
    int pending_count;
    bit discarding;

    function new(int unsigned num_peers);
      this.num_peers = num_peers;
      cfg = new();
      core_reset();
    endfunction

    function void core_reset();
      cfg.clear();
      for (int slice = 0; slice < 4; slice++) begin
        expected[slice].delete();
        length_error[slice] = 0;
        length_error_known[slice] = 1;
        flits_sent[slice] = 0;
      end
      for (int peer = 0; peer < 128; peer++)
        credit[peer] = 0;
      status = '0;
      last_base = '0;
      last_base_known = 1;
      pending_count = 0;
      discarding = 0;
    endfunction

    // walk order: x fastest, then y, then z
    function void walk(resharder_command command, ref resharder_sub_block list[$]);
      int unsigned start[3][17];
      int unsigned stop[3][17];
      int count[3];
      list.delete();
      for (int axis = 0; axis < 3; axis++) begin
        int unsigned v = command.low[axis];
        count[axis] = 0;
        while (v < command.high[axis]) begin
          int unsigned ending = cfg.range_end(axis, v, command.high[axis]);
          start[axis][count[axis]] = v;
          stop[axis][count[axis]] = ending;
          count[axis]++;
          v = ending;
        end
      end
      for (int k = 0; k < count[2]; k++) begin
        for (int j = 0; j < count[1]; j++) begin
          for (int i = 0; i < count[0]; i++) begin
            resharder_sub_block sub = new();
            sub.corner[0] = start[0][i] - command.low[0];
            sub.corner[1] = start[1][j] - command.low[1];
            sub.corner[2] = start[2][k] - command.low[2];
            sub.size[0] = stop[0][i] - start[0][i];
            sub.size[1] = stop[1][j] - start[1][j];
            sub.size[2] = stop[2][k] - start[2][k];
            sub.peer = cfg.peer_of(start[0][i], start[1][j], start[2][k]);
            sub.drop = sub.peer >= num_peers;
            sub.last = 0;
            list.push_back(sub);
          end
        end
      end
      if (list.size() > 0)
        list[list.size()-1].last = 1;
    endfunction

    // chunk offsets of a sub-block in its read order
    function void read_order(resharder_command command, resharder_sub_block sub, ref int unsigned order[$]);
      int unsigned wx = command.extent(0);
      int unsigned wy = command.extent(1);
      order.delete();
      for (int unsigned z = sub.corner[2]; z < sub.corner[2] + sub.size[2]; z++) begin
        if (command.order == 0) begin
          for (int unsigned y = sub.corner[1]; y < sub.corner[1] + sub.size[1]; y++)
            for (int unsigned x = sub.corner[0]; x < sub.corner[0] + sub.size[0]; x++)
              order.push_back(x + wx * (y + wy * z));
        end
        else begin
          for (int unsigned x = sub.corner[0]; x < sub.corner[0] + sub.size[0]; x++)
            for (int unsigned y = sub.corner[1]; y < sub.corner[1] + sub.size[1]; y++)
              order.push_back(x + wx * (y + wy * z));
        end
      end
    endfunction

    // flits of one well-formed block; chunks at or past received are undefined
    function void add_block(resharder_command command, int unsigned block, chunk_t data[$], int unsigned received);
      resharder_sub_block list[$];
      walk(command, list);
      foreach (list[index]) begin
        resharder_sub_block sub = list[index];
        int unsigned order[$];
        if (sub.drop) begin
          status[STATUS_PEER_ERROR] = 1;
          continue;
        end
        read_order(command, sub, order);
        credit[sub.peer] -= sub.flits();
        for (int f = 0; f < sub.flits(); f++) begin
          resharder_flit flit = new();
          int unsigned used = 0;
          flit.known = '1;
          flit.last_chunk = 0;
          for (int k = 0; k < FLIT_CHUNKS; k++) begin
            int n = FLIT_CHUNKS * f + k;
            if (n < order.size()) begin
              used++;
              if (order[n] > flit.last_chunk)
                flit.last_chunk = order[n];
              if (order[n] < received)
                flit.chunk[k] = data[order[n]];
              else begin
                flit.chunk[k] = '0;
                flit.known[k] = 0;
              end
            end
            else
              flit.chunk[k] = '0;
          end
          flit.peer = sub.peer;
          flit.bytes = 8 * used;
          flit.credits = 1;
          flit.block = block;
          flit.first = f == 0 && first_sent(list, index);
          flit.sub_block = index;
          flit.sub_size = sub.size;
          flit.order = command.order;
          flit.index = f;
          flit.count = sub.flits();
          expected[command.slice].push_back(flit);
          flits_sent[command.slice]++;
        end
      end
    endfunction

    // the first sub-block that is sent opens the block
    function bit first_sent(ref resharder_sub_block list[$], input int index);
      for (int i = 0; i < index; i++)
        if (!list[i].drop)
          return 0;
      return 1;
    endfunction

    // one command beat as the top sees it; returns a complete command or null
    function resharder_command command_beat(logic [63:0] data, bit last);
      resharder_command command;
      if (discarding) begin
        if (last)
          discarding = 0;
        return null;
      end
      pending_beat[pending_count] = data;
      pending_count++;
      if (pending_count < 3) begin
        if (last) begin
          status[STATUS_CMD_ERROR] = 1;
          pending_count = 0;
        end
        return null;
      end
      pending_count = 0;
      if (!last) begin
        status[STATUS_CMD_ERROR] = 1;
        discarding = 1;
        return null;
      end
      command = new();
      command.decode(pending_beat[0], pending_beat[1], pending_beat[2]);
      if (!command.well_formed())
        status[STATUS_BOX_ERROR] = 1;
      last_base = command.base;
      last_base_known = 1;
      return command;
    endfunction

    // a block's beat count against its geometry; a dropped box never sets the bit
    function void block_length(resharder_command command, int unsigned beats);
      if (command.well_formed() && beats != command.beats())
        length_error[command.slice] = 1;
    endfunction

    function void credit_return(int unsigned peer, int unsigned count);
      if (peer >= num_peers) begin
        status[STATUS_CREDIT_PEER_ERROR] = 1;
        return;
      end
      if (credit[peer] + int'(count) > CREDIT_MAX) begin
        credit[peer] = CREDIT_MAX;
        status[STATUS_CREDIT_OVERFLOW] = 1;
      end
      else
        credit[peer] += count;
    endfunction

    function int unsigned credit_of(int unsigned peer);
      return peer < num_peers ? credit[peer] : 0;
    endfunction
  endclass

endpackage
