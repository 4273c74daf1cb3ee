// Slot manager

module roi_slot_manager (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        dec_valid,
  input  logic [15:0] dec_data,
  output logic        wr_valid,
  output logic [2:0]  wr_slot,
  output logic [6:0]  wr_index,
  output logic [3:0]  rd_valid,
  output logic [11:0] rd_slot,
  input  logic [3:0]  rd_done,
  input  logic [3:0]  frame_done,
  output logic [3:0]  tag_valid,
  output logic [59:0] tag,
  output logic [7:0]  lost_count,
  output logic [7:0]  dropped_count,
  output logic [7:0]  ignored_count
);

  localparam int SLOTS = 8;
  localparam int PARTITIONS = 4;
  localparam int TAG_WIDTH = 15;
  localparam logic [6:0] LAST_WORD = 7'd127;

  typedef enum logic [2:0] {
    FREE      = 3'd0,
    WRITING   = 3'd1,
    UNDECIDED = 3'd2,
    QUEUED    = 3'd3,
    READING   = 3'd4
  } slot_state_t;

  // Frame start stage
  logic pix_valid_q;
  logic pix_sof_q;

  // Decision stages 2 and 3
  logic                 dec_valid_2;
  logic [15:0]          dec_data_2;
  logic                 dec_valid_3;
  logic                 dec_accept_3;
  logic [SLOTS-1:0]     dec_tag_match_3;

  // Slot table
  slot_state_t          slot_state [SLOTS];
  logic [SLOTS-1:0]     slot_accepted;
  logic [TAG_WIDTH-1:0] slot_tag [SLOTS];
  logic [PARTITIONS-1:0] slot_done [SLOTS];
  logic [TAG_WIDTH-1:0] next_tag;

  // Age matrix: the bit of pair i < j is set when slot i was taken after slot j
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  logic [PAIRS-1:0] newer;

  // Frame being written
  logic       in_frame;
  logic       write_held;
  logic [2:0] write_slot;
  logic [6:0] word_count;

  // Read queue
  logic [2:0] queue_slot [SLOTS];
  logic [3:0] tail;
  logic [3:0] read_pointer [PARTITIONS];
  logic [1:0] credit [PARTITIONS];
  logic [3:0] done_pointer [PARTITIONS];
  logic [PARTITIONS-1:0] rd_done_q;
  logic [PARTITIONS-1:0] frame_done_q;

  // Register inputs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid_q <= 1'b0;
      pix_sof_q <= 1'b0;
      dec_valid_2 <= 1'b0;
      dec_valid_3 <= 1'b0;
      rd_done_q <= '0;
      frame_done_q <= '0;
    end else begin
      pix_valid_q <= pix_valid;
      pix_sof_q <= pix_sof;
      dec_valid_2 <= dec_valid;
      dec_valid_3 <= dec_valid_2;
      rd_done_q <= rd_done;
      frame_done_q <= frame_done;
    end
  end

  // Hold decision data while valid
  always_ff @(posedge core_clk) begin
    if (dec_valid) begin
      dec_data_2 <= dec_data;
    end
    if (dec_valid_2) begin
      dec_accept_3 <= dec_data_2[15];
    end
  end

  function automatic int pair(input int i, input int j);
    return i * (2 * SLOTS - i - 1) / 2 + j - i - 1;
  endfunction

  // Match the decision against WRITING and UNDECIDED slots
  logic [SLOTS-1:0] dec_match;
  logic             dec_hit;
  logic             dec_queue;
  logic [2:0]       dec_slot;

  always_comb begin
    dec_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      dec_match[s] = dec_valid_3
                     && ((slot_state[s] == WRITING && !slot_accepted[s]) || slot_state[s] == UNDECIDED)
                     && dec_tag_match_3[s];
      if (dec_match[s]) begin
        dec_slot = dec_slot | 3'(s);
      end
    end
    dec_hit = |dec_match;
    dec_queue = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (dec_match[s] && dec_accept_3 && slot_state[s] == UNDECIDED) begin
        dec_queue = 1'b1;
      end
    end
  end

  // Apply the decision
  slot_state_t      decided_state [SLOTS];
  logic [SLOTS-1:0] decided_accepted;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      decided_state[s] = slot_state[s];
      decided_accepted[s] = slot_accepted[s];
      if (dec_match[s] && !dec_accept_3) begin
        decided_state[s] = FREE;
      end else if (dec_match[s] && slot_state[s] == UNDECIDED) begin
        decided_state[s] = QUEUED;
      end else if (dec_match[s]) begin
        decided_accepted[s] = 1'b1;
      end
    end
  end

  // Classify the registered pixel word
  logic frame_start;
  logic frame_word;
  logic frame_gap;
  logic write_alive;
  logic last_word;

  always_comb begin
    frame_start = pix_valid_q && pix_sof_q;
    frame_word = pix_valid_q && !pix_sof_q && in_frame;
    frame_gap = !pix_valid_q && in_frame;
    write_alive = write_held && !(dec_match[write_slot] && !dec_accept_3);
    last_word = word_count == LAST_WORD;
  end

  // End or break the frame being written
  slot_state_t frame_state [SLOTS];
  logic        write_end;
  logic        write_queue;
  logic        frame_broken;

  always_comb begin
    write_end = frame_word && write_alive && last_word;
    write_queue = write_end && decided_accepted[write_slot];
    frame_broken = (frame_gap || (frame_start && in_frame)) && write_alive;
    for (int s = 0; s < SLOTS; s++) begin
      frame_state[s] = decided_state[s];
    end
    if (write_end && decided_accepted[write_slot]) begin
      frame_state[write_slot] = QUEUED;
    end else if (write_end) begin
      frame_state[write_slot] = UNDECIDED;
    end else if (frame_broken) begin
      frame_state[write_slot] = FREE;
    end
  end

  // Release at tag wrap, then find a free or the oldest undecided slot
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] undecided_slots;
  logic [SLOTS-1:0] oldest;
  logic             free_found;
  logic [SLOTS-1:0] free_first;
  logic [2:0]       free_slot;
  logic             oldest_found;
  logic [2:0]       oldest_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      released[s] = frame_start && frame_state[s] == UNDECIDED && slot_tag[s] == next_tag;
      free_slots[s] = frame_state[s] == FREE || released[s];
      undecided_slots[s] = frame_state[s] == UNDECIDED && !released[s];
    end
    for (int s = 0; s < SLOTS; s++) begin
      oldest[s] = undecided_slots[s];
      for (int a = 0; a < s; a++) begin
        if (undecided_slots[a] && !newer[pair(a, s)]) begin
          oldest[s] = 1'b0;
        end
      end
      for (int a = s + 1; a < SLOTS; a++) begin
        if (undecided_slots[a] && newer[pair(s, a)]) begin
          oldest[s] = 1'b0;
        end
      end
    end
    free_found = |free_slots;
    free_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_first[s] = free_slots[s];
      for (int a = 0; a < s; a++) begin
        if (free_slots[a]) begin
          free_first[s] = 1'b0;
        end
      end
      if (free_first[s]) begin
        free_slot = free_slot | 3'(s);
      end
    end
    oldest_found = |oldest;
    oldest_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (oldest[s]) begin
        oldest_slot = oldest_slot | 3'(s);
      end
    end
  end

  // Allocate at a frame start
  logic             allocate;
  logic [2:0]       allocated_slot;
  logic [SLOTS-1:0] allocated;
  logic             overwrite;
  logic             frame_dropped;

  always_comb begin
    allocate = frame_start && (free_found || oldest_found);
    allocated_slot = free_found ? free_slot : oldest_slot;
    allocated = '0;
    if (frame_start) begin
      allocated = free_found ? free_first : oldest;
    end
    overwrite = frame_start && !free_found && oldest_found;
    frame_dropped = frame_start && !free_found && !oldest_found;
  end

  // Compare the tag in stage 2 against the slots as they will stand in stage 3
  always_ff @(posedge core_clk) begin
    if (dec_valid_2) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocated[s]) begin
          dec_tag_match_3[s] <= dec_data_2[TAG_WIDTH-1:0] == next_tag;
        end else begin
          dec_tag_match_3[s] <= dec_data_2[TAG_WIDTH-1:0] == slot_tag[s];
        end
      end
    end
  end

  // Find each partition's oldest outstanding read
  logic [2:0]            done_slot [PARTITIONS];
  logic [PARTITIONS-1:0] done_now [SLOTS];
  logic [SLOTS-1:0]      read_finished;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      done_slot[p] = queue_slot[done_pointer[p][2:0]];
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        done_now[s][p] = slot_done[s][p] || (rd_done_q[p] && done_slot[p] == 3'(s));
      end
      read_finished[s] = slot_state[s] == READING && &done_now[s];
    end
  end

  // Issue the next queued slot to each partition with a credit
  logic [PARTITIONS-1:0] issue;
  logic [2:0]            issue_slot [PARTITIONS];
  logic [SLOTS-1:0]      issued;

  always_comb begin
    issued = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      issue[p] = credit[p] != 2'd0 && read_pointer[p] != tail;
      issue_slot[p] = queue_slot[read_pointer[p][2:0]];
      if (issue[p]) begin
        issued[issue_slot[p]] = 1'b1;
      end
    end
  end

  // Find each slot's next state
  slot_state_t           slot_state_next [SLOTS];
  logic [SLOTS-1:0]      slot_accepted_next;
  logic [PARTITIONS-1:0] slot_done_next [SLOTS];
  logic [SLOTS-1:0]      slot_load;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_state_next[s] = frame_state[s];
      slot_accepted_next[s] = decided_accepted[s];
      if (allocated[s]) begin
        slot_state_next[s] = WRITING;
        slot_accepted_next[s] = 1'b0;
      end else if (released[s]) begin
        slot_state_next[s] = FREE;
      end else if (read_finished[s]) begin
        slot_state_next[s] = FREE;
      end else if (issued[s]) begin
        slot_state_next[s] = READING;
      end
      if (frame_state[s] == QUEUED && slot_state[s] != QUEUED) begin
        slot_done_next[s] = '0;
      end else begin
        slot_done_next[s] = done_now[s];
      end
      slot_load[s] = slot_state_next[s] != slot_state[s]
                     || slot_accepted_next[s] != slot_accepted[s]
                     || slot_done_next[s] != slot_done[s];
    end
  end

  // Update slot states
  // Each slot's registers take a clock of their own, which runs only in a
  // cycle in which one of them changes, so that a slot that stands still
  // draws no clock power. Every gate of this unit also runs while the reset
  // is held, so that its registers see a clock edge in reset whatever state
  // they start in.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  slot_clk;
    slot_state_t           state;
    logic                  accepted;
    logic [PARTITIONS-1:0] done;

    roi_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (slot_load[s] || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= FREE;
        done <= '0;
        accepted <= 1'b0;
      end else begin
        state <= slot_state_next[s];
        done <= slot_done_next[s];
        accepted <= slot_accepted_next[s];
      end
    end

    assign slot_state[s] = state;
    assign slot_done[s] = done;
    assign slot_accepted[s] = accepted;
  end

  // Record tag of an allocated slot
  always_ff @(posedge core_clk) begin
    if (allocate) begin
      slot_tag[allocated_slot] <= next_tag;
    end
  end

  // Record the age of an allocated slot
  // The age registers take a clock that runs only in a cycle that allocates.
  logic newer_clk;

  roi_clock_gate u_newer_gate (
    .clk         (core_clk),
    .enable      (|allocated),
    .test_enable (test_mode),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge newer_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (allocated[i]) begin
          newer[pair(i, j)] <= 1'b1;
        end else if (allocated[j]) begin
          newer[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Count frame starts and follow the frame
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag <= '0;
      in_frame <= 1'b0;
      write_held <= 1'b0;
      write_slot <= '0;
      word_count <= '0;
    end else begin
      if (frame_start) begin
        next_tag <= next_tag + 1'b1;
        in_frame <= 1'b1;
        write_held <= allocate;
        write_slot <= allocated_slot;
        word_count <= 7'd1;
      end else if (frame_gap || (frame_word && last_word)) begin
        in_frame <= 1'b0;
        write_held <= 1'b0;
      end else if (frame_word) begin
        write_held <= write_alive;
        word_count <= word_count + 1'b1;
      end else begin
        write_held <= write_alive;
      end
    end
  end

  // Send write commands
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_slot <= '0;
      wr_index <= '0;
    end else begin
      wr_valid <= allocate || (frame_word && write_alive);
      if (allocate) begin
        wr_slot <= allocated_slot;
        wr_index <= '0;
      end else if (frame_word && write_alive) begin
        wr_slot <= write_slot;
        wr_index <= word_count;
      end
    end
  end

  // Append accepted slots to the read queue, decisions first
  // The queue takes a clock that runs only in a cycle that appends.
  logic queue_clk;

  roi_clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (dec_queue || write_queue || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= tail + {3'b000, dec_queue} + {3'b000, write_queue};
    end
  end

  always_ff @(posedge queue_clk) begin
    if (dec_queue) begin
      queue_slot[tail[2:0]] <= dec_slot;
    end
    if (write_queue && dec_queue) begin
      queue_slot[tail[2:0] + 3'd1] <= write_slot;
    end else if (write_queue) begin
      queue_slot[tail[2:0]] <= write_slot;
    end
  end

  // Move read pointers and credits
  // A credit returns only when the frame's last word has left the partition,
  // so that no more than two frames of a lane wait for their framer. Each
  // partition's pointers take a clock that runs only in a cycle that issues,
  // finishes a read or returns a credit.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic       pointer_clk;
    logic [3:0] read_next;
    logic [3:0] done_next;
    logic [1:0] credit_left;

    roi_clock_gate u_pointer_gate (
      .clk         (core_clk),
      .enable      (issue[p] || rd_done_q[p] || frame_done_q[p] || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_next <= '0;
        done_next <= '0;
        credit_left <= 2'd2;
      end else begin
        read_next <= read_next + {3'b000, issue[p]};
        done_next <= done_next + {3'b000, rd_done_q[p]};
        credit_left <= credit_left + {1'b0, frame_done_q[p]} - {1'b0, issue[p]};
      end
    end

    assign read_pointer[p] = read_next;
    assign done_pointer[p] = done_next;
    assign credit[p] = credit_left;
  end

  // Send read commands with their tags
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
      rd_slot <= '0;
      tag <= '0;
    end else begin
      rd_valid <= issue;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (issue[p]) begin
          rd_slot[3*p +: 3] <= issue_slot[p];
          tag[TAG_WIDTH*p +: TAG_WIDTH] <= slot_tag[issue_slot[p]];
        end
      end
    end
  end

  assign tag_valid = rd_valid;

  // Count lost, dropped and ignored events
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
      dropped_count <= '0;
      ignored_count <= '0;
    end else begin
      if ((|released) || overwrite) begin
        lost_count <= lost_count + 1'b1;
      end
      if (frame_broken || frame_dropped) begin
        dropped_count <= dropped_count + 1'b1;
      end
      if (dec_valid_3 && !dec_hit) begin
        ignored_count <= ignored_count + 1'b1;
      end
    end
  end

endmodule
