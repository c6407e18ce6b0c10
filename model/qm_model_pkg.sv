// Ashland-QM reference model
package qm_model_pkg;

  import qm_pkg::*;

  localparam int QUEUES_PER_SLICE = 32;
  localparam int CLASSES = QUEUES_PER_SLICE / 8;
  localparam int MACRO_WORDS = 128;

  // cell states in a slice pool
  typedef enum int {
    CELL_FREE,
    CELL_WRITER,
    CELL_QUEUED,
    CELL_EGRESS
  } cell_state_e;

  // packet states
  typedef enum int {
    PACKET_OPEN,
    PACKET_QUEUED,
    PACKET_LEAVING,
    PACKET_LEFT,
    PACKET_DROPPED
  } packet_state_e;

  // SEC-DED
  // The specification fixes the codeword layout and the inverted check bits [1:0], but not which data bits each
  // check covers. The model puts the data bits at the non-power-of-two positions of a plain Hamming code, and the
  // bench relies only on what every such code does with one or two flipped bits.

  // Give the Hamming position (1-based) of each data bit, skipping powers of two
  function automatic int data_position(input int bit_index);
    int position;
    int seen;
    position = 0;
    seen = -1;
    while (seen < bit_index) begin
      position++;
      if ((position & (position - 1)) != 0)
        seen++;
    end
    return position;
  endfunction

  // Compute the Hamming check bits of a data word
  function automatic logic [7:0] hamming_checks(input logic [31:0] data, input int data_bits, input int check_bits);
    logic [7:0] checks;
    checks = '0;
    for (int i = 0; i < data_bits; i++) begin
      int position;
      position = data_position(i);
      for (int j = 0; j < check_bits; j++)
        if (position[j] && data[i])
          checks[j] = ~checks[j];
    end
    return checks;
  endfunction

  // Build a codeword {check, data}: Hamming checks, overall parity on top, low two checks inverted
  function automatic logic [31:0] secded_encode(input logic [31:0] data, input int data_bits, input int check_bits);
    logic [7:0] checks;
    logic overall;
    logic [31:0] word;
    checks = hamming_checks(data, data_bits, check_bits);
    overall = ^(data & ((32'd1 << data_bits) - 32'd1)) ^ ^(checks & ((8'd1 << check_bits) - 8'd1));
    checks[check_bits] = overall;
    checks[1:0] = ~checks[1:0];
    word = data;
    for (int j = 0; j <= check_bits; j++)
      word[data_bits + j] = checks[j];
    return word;
  endfunction

  typedef struct {
    logic [31:0] data;
    bit corrected;
    bit uncorrectable;
  } secded_result_t;

  // Decode a codeword: correct one error, flag two
  function automatic secded_result_t secded_decode(input logic [31:0] word, input int data_bits, input int check_bits);
    secded_result_t result;
    logic [31:0] data;
    logic [7:0] stored;
    logic [7:0] computed;
    logic [7:0] syndrome;
    logic overall;
    int position;
    data = '0;
    stored = '0;
    for (int i = 0; i < data_bits; i++)
      data[i] = word[i];
    for (int j = 0; j <= check_bits; j++)
      stored[j] = word[data_bits + j];
    stored[1:0] = ~stored[1:0];
    computed = hamming_checks(data, data_bits, check_bits);
    syndrome = (stored ^ computed) & ((8'd1 << check_bits) - 8'd1);
    overall = ^(data & ((32'd1 << data_bits) - 32'd1)) ^ ^(stored & ((8'd1 << (check_bits + 1)) - 8'd1));
    result.data = data;
    result.corrected = 0;
    result.uncorrectable = 0;
    position = int'(syndrome);
    if (syndrome == 0 && !overall)
      return result;
    if (!overall) begin
      result.uncorrectable = 1;
      return result;
    end
    result.corrected = 1;
    if (syndrome == 0 || (position & (position - 1)) == 0)
      return result;
    for (int i = 0; i < data_bits; i++)
      if (data_position(i) == position) begin
        result.data[i] = ~result.data[i];
        return result;
      end
    result.corrected = 0;
    result.uncorrectable = 1;
    return result;
  endfunction

  function automatic logic [CELL_LINK_CODE_W-1:0] cell_link_encode(input logic end_flag, input logic [CELL_W-1:0] next_cell);
    logic [31:0] word;
    word = secded_encode(32'({end_flag, next_cell}), CELL_LINK_DATA_W, 4);
    return word[CELL_LINK_CODE_W-1:0];
  endfunction

  function automatic secded_result_t cell_link_decode(input logic [CELL_LINK_CODE_W-1:0] code);
    return secded_decode(32'(code), CELL_LINK_DATA_W, 4);
  endfunction

  function automatic logic [PKT_LINK_CODE_W-1:0] packet_link_encode(input logic [LEN_W-1:0] next_length, input logic [CELL_W-1:0] next_head);
    logic [31:0] word;
    word = secded_encode(32'({next_length, next_head}), PKT_LINK_DATA_W, 5);
    return word[PKT_LINK_CODE_W-1:0];
  endfunction

  function automatic secded_result_t packet_link_decode(input logic [PKT_LINK_CODE_W-1:0] code);
    return secded_decode(32'(code), PKT_LINK_DATA_W, 5);
  endfunction

  // cells of a packet length
  function automatic int cells_of(input int length);
    return (length + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  // Packet record
  class qm_packet;
    int id;
    int source;
    int slice;
    int port;
    int traffic_class;
    int length;
    int cells[$];
    packet_state_e state;
    bit may_drop;
    bit charged;
    int delivered;

    function new(int id, int source, int slice, int port, int traffic_class, int length);
      this.id = id;
      this.source = source;
      this.slice = slice;
      this.port = port;
      this.traffic_class = traffic_class;
      this.length = length;
      this.state = PACKET_OPEN;
      this.may_drop = 0;
      this.charged = 0;
      this.delivered = 0;
    endfunction

    function int cell_count();
      return cells_of(length);
    endfunction

    function int queue_index();
      return port * CLASSES + traffic_class;
    endfunction

    function int global_port();
      return slice * PORTS_PER_SLICE + port;
    endfunction

    function string describe();
      return $sformatf("packet %0d (source %0d, slice %0d, port %0d, class %0d, %0d cells)",
                       id, source, slice, port, traffic_class, cell_count());
    endfunction
  endclass

  // Free-cell pool of one slice
  class qm_cell_pool;
    cell_state_e state[CELLS];
    int owner[CELLS];
    int free_count;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (state[c]) begin
        state[c] = CELL_FREE;
        owner[c] = -1;
      end
      free_count = CELLS;
    endfunction

    // Take a pointer issued on alloc_, which must have been free
    function bit issue(int pointer);
      if (state[pointer] != CELL_FREE)
        return 0;
      state[pointer] = CELL_WRITER;
      owner[pointer] = -1;
      free_count--;
      return 1;
    endfunction

    function bit enqueue(int pointer, int packet_id);
      if (state[pointer] != CELL_WRITER)
        return 0;
      state[pointer] = CELL_QUEUED;
      owner[pointer] = packet_id;
      return 1;
    endfunction

    function bit dequeue(int pointer, int packet_id);
      if (state[pointer] != CELL_QUEUED || owner[pointer] != packet_id)
        return 0;
      state[pointer] = CELL_EGRESS;
      return 1;
    endfunction

    // Return a cell to the pool by release or drop
    function bit give_back(int pointer);
      if (state[pointer] == CELL_FREE || state[pointer] == CELL_WRITER)
        return 0;
      state[pointer] = CELL_FREE;
      owner[pointer] = -1;
      free_count++;
      return 1;
    endfunction
  endclass

  // Packets of one local queue, kept in order for each ingress source
  class qm_queue_model;
    qm_packet waiting[SOURCES][$];

    function void reset();
      foreach (waiting[s])
        waiting[s].delete();
    endfunction

    function void add(qm_packet packet);
      waiting[packet.source].push_back(packet);
    endfunction

    function int count();
      int total;
      total = 0;
      foreach (waiting[s])
        total += waiting[s].size();
      return total;
    endfunction

    // Find the packet whose first cell is this one, at or behind the head of its source order
    function qm_packet find_head(int pointer, output int source, output int depth);
      foreach (waiting[s])
        for (int i = 0; i < waiting[s].size(); i++)
          if (waiting[s][i].cells.size() > 0 && waiting[s][i].cells[0] == pointer) begin
            source = s;
            depth = i;
            return waiting[s][i];
          end
      source = -1;
      depth = -1;
      return null;
    endfunction
  endclass

  // Egress port of one slice
  class qm_port_model;
    qm_packet current;
    int next_index;
    int outstanding;
    longint request_cycle;
    bit timing_request;
    int ready_cycles;

    function new();
      reset();
    endfunction

    function void reset();
      current = null;
      next_index = 0;
      outstanding = 0;
      timing_request = 0;
      request_cycle = 0;
      ready_cycles = 0;
    endfunction
  endclass

  // Occupancy admission of the top
  class qm_admission_model;
    int port_threshold[PORTS];
    int slice_threshold[SLICES];
    int block_threshold;
    int port_count[PORTS];
    int slice_count[SLICES];
    int block_count;

    function void set_defaults(int port_default, int slice_default, int block_default);
      foreach (port_threshold[p])
        port_threshold[p] = port_default;
      foreach (slice_threshold[s])
        slice_threshold[s] = slice_default;
      block_threshold = block_default;
    endfunction

    function void reset();
      foreach (port_count[p])
        port_count[p] = 0;
      foreach (slice_count[s])
        slice_count[s] = 0;
      block_count = 0;
    endfunction

    // Decide at the first cell: admit when every count stays within its threshold
    function bit admit(int global_port, int cells);
      int slice;
      slice = global_port / PORTS_PER_SLICE;
      return port_count[global_port] + cells <= port_threshold[global_port]
          && slice_count[slice] + cells <= slice_threshold[slice]
          && block_count + cells <= block_threshold;
    endfunction

    function void charge(int global_port, int cells);
      port_count[global_port] += cells;
      slice_count[global_port / PORTS_PER_SLICE] += cells;
      block_count += cells;
    endfunction

    function void credit(int global_port, int cells);
      port_count[global_port] -= cells;
      slice_count[global_port / PORTS_PER_SLICE] -= cells;
      block_count -= cells;
    endfunction
  endclass

  // March C- on a 128x64 macro, good or with stuck-at bits
  class qm_march_model;
    logic [63:0] memory[MACRO_WORDS];
    bit failed;
    int first_fail;
    int stuck_words[$];
    int stuck_bits[$];
    logic stuck_values[$];

    function void plant_stuck_bit(int word, int bit_index, logic value);
      stuck_words.push_back(word);
      stuck_bits.push_back(bit_index);
      stuck_values.push_back(value);
    endfunction

    // Read a word as the macro shows it
    local function logic [63:0] read_word(int address);
      logic [63:0] word;
      word = memory[address];
      foreach (stuck_words[i])
        if (address == stuck_words[i])
          word[stuck_bits[i]] = stuck_values[i];
      return word;
    endfunction

    local function void check(int address, logic expect_bit);
      if (read_word(address) !== {64{expect_bit}} && !failed) begin
        failed = 1;
        first_fail = address;
      end
    endfunction

    // Run the six elements and report the first failing address, or none
    function void run();
      failed = 0;
      first_fail = 0;

      // Write 0 upwards
      for (int a = 0; a < MACRO_WORDS; a++)
        memory[a] = '0;

      // Read 0 and write 1 upwards
      for (int a = 0; a < MACRO_WORDS; a++) begin
        check(a, 1'b0);
        memory[a] = '1;
      end

      // Read 1 and write 0 upwards
      for (int a = 0; a < MACRO_WORDS; a++) begin
        check(a, 1'b1);
        memory[a] = '0;
      end

      // Read 0 and write 1 downwards
      for (int a = MACRO_WORDS - 1; a >= 0; a--) begin
        check(a, 1'b0);
        memory[a] = '1;
      end

      // Read 1 and write 0 downwards
      for (int a = MACRO_WORDS - 1; a >= 0; a--) begin
        check(a, 1'b1);
        memory[a] = '0;
      end

      // Read 0 in either order
      for (int a = 0; a < MACRO_WORDS; a++)
        check(a, 1'b0);
    endfunction
  endclass

  // Expected state of one slice
  class qm_slice_model;
    qm_cell_pool pool;
    qm_queue_model queues[QUEUES_PER_SLICE];
    qm_port_model ports[PORTS_PER_SLICE];

    function new();
      pool = new();
      foreach (queues[q])
        queues[q] = new();
      foreach (ports[p])
        ports[p] = new();
    endfunction

    function void reset();
      pool.reset();
      foreach (queues[q])
        queues[q].reset();
      foreach (ports[p])
        ports[p].reset();
    endfunction

    function int queued_packets();
      int total;
      total = 0;
      foreach (queues[q])
        total += queues[q].count();
      return total;
    endfunction
  endclass

endpackage
