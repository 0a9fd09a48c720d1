`timescale 1ns/1ps
module stq_rate_core
  import stq_rate_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_req_ready,
  output logic        core_req_valid,
  output logic        core_req_store,
  output logic [31:0] core_req_addr,
  output logic [31:0] core_req_data,
  output logic [3:0]  core_req_strb,
  output logic        core_req_close
);

  request_t requests[$];
  int       next_request;
  bit       running;
  bit       finished;

  initial begin
    running = 0;
    finished = 0;
  end

  // WORKLOAD OF ONE SEED
  // By default the tags are unique in each set over the seed, so that every line belongs to exactly one
  // interval. With same_lines every interval stores to the same line of each set.
  function automatic void prepare(int seed, int mix, int per_line, bit same_lines);
    stq_rate_random random;
    logic [31:0]    recent[$];
    bit             used[logic [27:0]];
    logic [19:0]    fixed_tag[LINES];
    random = new(64'(seed) * 1000 + 64'(mix));
    requests.delete();
    next_request = 0;
    running = 0;
    finished = 0;
    if (same_lines)
      for (int i = 0; i < LINES; i++)
        fixed_tag[i] = 20'(random.below(1 << 20));

    for (int number = 0; number < INTERVALS; number++) begin
      int          line_bank[LINES];
      int          line_set[LINES];
      logic [19:0] line_tag[LINES];
      request_t    stores[$];
      bit          is_store[$];
      int          store_count;
      int          load_count;
      int          first_store;

      // lines in a shuffled order
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 0; set < SETS; set++) begin
          logic [19:0] tag;
          if (same_lines)
            tag = fixed_tag[bank * SETS + set];
          else begin
            do
              tag = 20'(random.below(1 << 20));
            while (used.exists({6'(set), 2'(bank), tag}));
            used[{6'(set), 2'(bank), tag}] = 1;
          end
          line_bank[bank * SETS + set] = bank;
          line_set[bank * SETS + set] = set;
          line_tag[bank * SETS + set] = tag;
        end
      for (int i = LINES - 1; i > 0; i--) begin
        int          j;
        int          bank;
        int          set;
        logic [19:0] tag;
        j = random.below(i + 1);
        bank = line_bank[i];
        set = line_set[i];
        tag = line_tag[i];
        line_bank[i] = line_bank[j];
        line_set[i] = line_set[j];
        line_tag[i] = line_tag[j];
        line_bank[j] = bank;
        line_set[j] = set;
        line_tag[j] = tag;
      end

      // stores, one pass over the lines per store a line
      for (int pass = 0; pass < per_line; pass++)
        for (int i = 0; i < LINES; i++) begin
          request_t store;
          store.store = 1;
          store.addr = make_addr(line_bank[i], line_set[i], line_tag[i], random.below(4));
          store.data = 32'(random.next());
          store.strb = 4'(1 + random.below(15));
          store.close = 0;
          stores.push_back(store);
        end

      // loads placed at random among the stores
      store_count = stores.size();
      load_count = interval_loads(store_count, mix);
      for (int i = 0; i < store_count; i++)
        is_store.push_back(1);
      for (int i = 0; i < load_count; i++)
        is_store.push_back(0);
      for (int i = is_store.size() - 1; i > 0; i--) begin
        int j;
        bit kind;
        j = random.below(i + 1);
        kind = is_store[i];
        is_store[i] = is_store[j];
        is_store[j] = kind;
      end
      if (number == 0 && !is_store[0]) begin
        first_store = 0;
        while (!is_store[first_store])
          first_store++;
        is_store[first_store] = 0;
        is_store[0] = 1;
      end

      foreach (is_store[i]) begin
        request_t request;
        if (is_store[i]) begin
          request = stores.pop_front();
          recent.push_back(request.addr);
          if (recent.size() > RECENT)
            void'(recent.pop_front());
        end
        else begin
          // data and strobes of a load are ignored, so they carry noise
          request.store = 0;
          request.addr = recent[random.below(recent.size())];
          request.data = 32'(random.next());
          request.strb = 4'(random.below(16));
        end
        request.close = i == is_store.size() - 1;
        requests.push_back(request);
      end
    end
  endfunction

  function automatic void start();
    running = 1;
  endfunction

  // OFFER
  // The next request is driven at the edge that takes the one before, so core_req_valid never drops.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_req_valid <= 0;
      core_req_store <= 0;
      core_req_addr <= 0;
      core_req_data <= 0;
      core_req_strb <= 0;
      core_req_close <= 0;
      running = 0;
    end
    else if (running) begin
      if (core_req_valid && core_req_ready)
        next_request++;
      if (next_request < requests.size()) begin
        core_req_valid <= 1;
        core_req_store <= requests[next_request].store;
        core_req_addr <= requests[next_request].addr;
        core_req_data <= requests[next_request].data;
        core_req_strb <= requests[next_request].strb;
        core_req_close <= requests[next_request].close;
      end
      else begin
        core_req_valid <= 0;
        core_req_close <= 0;
        running = 0;
        finished = 1;
      end
    end

endmodule
