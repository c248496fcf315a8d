// Reference model of the stacks as seen at the traversal ports.
class svu_model;

  typedef struct {
    logic [63:0] value;
    longint      seq;                // acceptance number of its push
  } entry_t;

  typedef struct {
    logic [6:0]  ctx;
    logic [63:0] entry;
    logic        empty;
    logic        error;
    longint      accept_cycle;
    longint      seq;                // acceptance number of the pop
    longint      entry_seq;          // acceptance number of the push it returns
    int          position;
  } response_t;

  localparam int NUM_PIPES = 4;
  localparam int NUM_CTX = 128;
  localparam int MAX_DEPTH = 8192;

  entry_t    stack [NUM_CTX][$];
  response_t expected [NUM_PIPES][$];
  bit        lost [logic [63:0]];
  bit        touched [NUM_CTX];
  longint    next_seq;

  // STICKY EVENTS
  longint wrong_pipe_count;
  longint overflow_count;

  // STATISTICS
  longint pushes;
  longint pops;
  longint empty_pops;
  longint lost_marks;

  function int depth(int ctx);
    return stack[ctx].size();
  endfunction

  function int touched_count();
    int count;
    count = 0;
    for (int ctx = 0; ctx < NUM_CTX; ctx++)
      count += touched[ctx];
    return count;
  endfunction

  // One accepted request, in the order of its pipe
  function void accept(int pipe, logic pop, logic [6:0] ctx, logic [63:0] value, longint cycle);
    response_t response;
    entry_t    entry;
    next_seq++;
    response.ctx = ctx;
    response.entry = '0;
    response.empty = 1'b0;
    response.error = 1'b0;
    response.accept_cycle = cycle;
    response.seq = next_seq;
    response.entry_seq = 0;
    response.position = -1;

    if (int'(ctx[6:5]) != pipe) begin
      wrong_pipe_count++;
      if (pop) begin
        response.error = 1'b1;
        expected[pipe].push_back(response);
      end
      return;
    end

    if (!pop) begin
      if (stack[ctx].size() >= MAX_DEPTH) begin
        overflow_count++;
      end
      else begin
        entry.value = value;
        entry.seq = next_seq;
        stack[ctx].push_back(entry);
        touched[ctx] = 1'b1;
        pushes++;
      end
      return;
    end

    pops++;
    if (stack[ctx].size() == 0) begin
      response.empty = 1'b1;
      empty_pops++;
    end
    else begin
      entry = stack[ctx].pop_back();
      response.entry = entry.value;
      response.entry_seq = entry.seq;
      response.position = stack[ctx].size();
    end
    expected[pipe].push_back(response);
  endfunction

  // A failed fill of logical page k marks every entry below position 8k + 8 as lost. Pops that wait for the
  // fill were accepted before it landed, so the entries they return count as present, and requests accepted
  // after the first such pop count as later.
  function void fill_failed(int ctx, int page);
    int     limit;
    int     pipe;
    longint cut;
    limit = page * 8 + 8;
    pipe = ctx / 32;
    cut = next_seq + 1;
    for (int index = 0; index < expected[pipe].size(); index++)
      if (expected[pipe][index].ctx == 7'(ctx) && expected[pipe][index].position >= 0
          && expected[pipe][index].position < limit && expected[pipe][index].seq < cut)
        cut = expected[pipe][index].seq;
    for (int index = 0; index < expected[pipe].size(); index++)
      if (expected[pipe][index].ctx == 7'(ctx) && expected[pipe][index].position >= 0
          && expected[pipe][index].position < limit && expected[pipe][index].entry_seq < cut)
        mark(expected[pipe][index].entry);
    for (int position = 0; position < limit && position < stack[ctx].size(); position++)
      if (stack[ctx][position].seq < cut)
        mark(stack[ctx][position].value);
  endfunction

  function void mark(logic [63:0] value);
    if (!lost.exists(value))
      lost_marks++;
    lost[value] = 1'b1;
  endfunction

  function bit is_lost(logic [63:0] value);
    return lost.exists(value);
  endfunction

  function bit has_expected(int pipe);
    return expected[pipe].size() != 0;
  endfunction

  function response_t oldest(int pipe);
    return expected[pipe][0];
  endfunction

  function response_t take(int pipe);
    return expected[pipe].pop_front();
  endfunction

  // Core reset: every stack empties, no response is owed and the watermarks clear
  function void reset();
    for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
      stack[ctx].delete();
      touched[ctx] = 1'b0;
    end
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      expected[pipe].delete();
    lost.delete();
  endfunction

endclass
