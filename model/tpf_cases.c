/* Mineral-TPF case generator */

/*
 * For each bench run NAME the generator writes three $readmemh files into
 * the folder given on its command line. Every file starts with a comment
 * line and ends with a line of all ones in its first field.
 *
 * NAME.core.hex, one line for each core cycle with input activity, in
 * cycle order, 110 hex digits:
 *   [439:408] cycle
 *   [407:400] flags: 0 lane_marker, 1 rst_n takes bit 2 from this cycle on,
 *             2 rst_n level, 3 marker that the model accepts, 4 the line
 *             holds until the cycle before the next line, 5 preload the
 *             event counter, 7 last cycle
 *   [395:384] lane_valid
 *   [383:0]   lane_data, lane 0 in bits 31:0; on a preload line bits 15:0
 *             hold the counter value and the lanes are driven to zero
 * The fields hold 12 lanes, the most that the block takes, whatever the
 * build's lane count, and the lanes beyond it read zero.
 *
 * NAME.ring.hex, one line for each ring_clk cycle of the ring script,
 * 16 hex digits:
 *   [63:32] core cycle to wait for (with flag 7)
 *   [31:24] flags: 0 shift, 1 capture, 2 update, 3 ring_rst_n low,
 *           4 check ring_out_data, 5 check against either column,
 *           6 close a group of either-column checks, 7 wait for the cycle
 *   [23:16] ring_in_data
 *   [15:8]  expected ring_out_data
 *   [7:0]   alternative ring_out_data
 * The bench applies a line at a falling edge of ring_clk: it first checks
 * ring_out_data, then drives the strobes for the next rising edge. Checks
 * under flag 5 pass when every one of a group matches the expected column,
 * or every one matches the alternative column.
 *
 * NAME.out.hex, one line for each output word, 32 hex digits:
 *   [127:96] core cycle of the word at the port
 *   [95:64]  flags: 0 out_last, 1 optional (may be missing because a core
 *            reset fell within three cycles before)
 *   [63:0]   out_data
 * In every other cycle out_valid, out_last and out_data must be zero.
 *
 * A run with a preload line also gets NAME_plain.ring.hex and
 * NAME_plain.out.hex, the expected results of the same stimulus with the
 * preload left out. The bench uses them on a design that has no event
 * counter to deposit into, such as a flattened netlist.
 *
 * Core cycle n starts at rising edge n of clk. The bench drives the inputs
 * of cycle n and samples the outputs of cycle n at the falling edge in it.
 */

#include <inttypes.h>
#include <math.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "tpf_model.h"

#define MAX_CYCLES 200000
#define MAX_RING 20000
#define MAX_EVENTS 1024
#define MAX_WORDS 40000
#define MAX_CHANGES 1024

/* lane fields of a core line */
#define CASE_LANES 12

#if TPF_LANES > CASE_LANES
#error "the core lines hold 12 lanes at most"
#endif

/* bench clocks, in ns; the core period is the design's, given on the
   command line, and the bench rounds its half to 1 ps */
static double CORE_PERIOD;
#define RING_PERIOD 5.0
#define RING_PHASE 1.3

/* Ring timing is known to a few core cycles, so every estimate carries
   this margin. */
#define MARGIN 8

/* 16 ring_clk cycles, in core cycles (116 at 0.694 ns, 128 at 0.626 ns) */
static int64_t RING_SETTLE;

/* Lead of a window program that ends just over 16 ring_clk cycles before
   its marker: 154 ns, in core cycles (222 at 0.694 ns, 247 at 0.626 ns) */
static int64_t PROGRAM_LEAD;

/* core cycles that a core reset withholds the counts */
#define COUNTER_HOLD 64

/* first cycle with rst_n high after power-up */
#define FIRST_RELEASE 10

/* ring cycles of the ring reset from power-up */
#define FIRST_RING_RESET 6

/* Power-up of the ring reset run: rst_n rises in cycle 5, long before the
   ring reset acts, and ring_rst_n stays low for 760 ring cycles, as when
   slow control brings the ring up later. */
#define SHORT_RELEASE 5
#define LONG_RING_RESET 760

enum {
  RING_SHIFT = 1,
  RING_CAPTURE = 2,
  RING_UPDATE = 4,
  RING_RESET = 8,
  RING_CHECK = 16,
  RING_EITHER = 32,
  RING_CLOSE = 64,
  RING_ANCHOR = 128
};

struct core_cycle {
  uint8_t marker;
  uint8_t accepted;
  uint8_t reset;
  uint8_t preload;
  uint16_t preload_value;
  uint16_t valid;
  uint32_t data[TPF_LANES];
};

struct ring_line {
  int64_t anchor;
  double falling;
  unsigned flags;
  uint8_t data;
  uint8_t expected;
  uint8_t alternative;
  int no_check;
  int64_t edge;
  int outcomes;
  unsigned drop;
  unsigned event;
};

struct window_change {
  int64_t low;
  int64_t high;
  struct tpf_windows windows;
};

struct output_word {
  int64_t cycle;
  unsigned flags;
  uint64_t data;
};

struct reset_span {
  int64_t fall;
  int64_t release;
};

/* what a run must reach by a cycle: markers dropped since the last core
   reset (counted without the drop counter's saturation) and the drop
   counter's value */
struct count_goal {
  int64_t cycle;
  uint32_t drops_low;
  uint32_t drops_high;
  unsigned counter_low;
  unsigned counter_high;
  const char *what;
};

/* what a capture must read: one outcome only, with the drop counter in a
   range */
struct capture_goal {
  int line;
  unsigned counter_low;
  unsigned counter_high;
  const char *what;
};

static const char *run_name;
static const char *run_title;
static const char *out_folder;
static struct core_cycle *core;
static int64_t run_end;
static struct ring_line ring[MAX_RING];
static int ring_count;
static int64_t pending_anchor = -1;
static uint16_t counter_event[MAX_CYCLES];
static uint16_t counter_drop[MAX_CYCLES];
static uint32_t drop_tally[MAX_CYCLES];
static struct reset_span resets[64];
static int reset_count;
static struct window_change changes[MAX_CHANGES];
static int change_count;
static struct output_word words[MAX_WORDS];

/* Figures of the run as the bench takes them from the port: the longest
   gap between two event-time words, and the longest time from an accepted
   marker to its event-time word, in core cycles */
static int64_t run_slot_cycles;
static int64_t run_latency_cycles;
static int64_t run_last_event_word;
static int word_count;
static int64_t accepted[MAX_EVENTS];
static unsigned accepted_number[MAX_EVENTS];
static int accepted_count;
static int events_checked;
static int ambiguous_events;
static int preload_count;
static int preload_applied;
static struct count_goal goals[16];
static int goal_count;
static struct capture_goal capture_goals[8];
static int capture_goal_count;
static const char *case_suffix = "";
static uint64_t random_state;

static void fail(const char *format, ...)
{
  va_list arguments;
  va_start(arguments, format);
  fprintf(stderr, "tpf_cases: %s: ", run_name);
  vfprintf(stderr, format, arguments);
  fprintf(stderr, "\n");
  va_end(arguments);
  exit(1);
}

/* random numbers */
static uint64_t next_random(void)
{
  random_state ^= random_state >> 12;
  random_state ^= random_state << 25;
  random_state ^= random_state >> 27;
  return random_state * 2685821657736338717ULL;
}

static int uniform(int low, int high)
{
  return low + (int)(next_random() % (uint64_t)(high - low + 1));
}

static int chance(int percent)
{
  return uniform(0, 99) < percent;
}

static int clamp_time(int time)
{
  return time < -2048 ? -2048 : (time > 2047 ? 2047 : time);
}

/* scenario building */
static void ring_line(unsigned flags, uint8_t data);

/* Start a run at power-up, with rst_n high from cycle release and the ring
   reset held for ring_cycles ring cycles */
static void begin_run_at(const char *name, const char *title, uint64_t seed, int64_t release,
                         int ring_cycles)
{
  run_name = name;
  run_title = title;
  memset(core, 0, sizeof(struct core_cycle) * MAX_CYCLES);
  ring_count = 0;
  pending_anchor = -1;
  reset_count = 0;
  change_count = 0;
  word_count = 0;
  accepted_count = 0;
  events_checked = 0;
  ambiguous_events = 0;
  preload_count = 0;
  goal_count = 0;
  capture_goal_count = 0;
  random_state = seed * 0x9e3779b97f4a7c15ULL + 1;
  run_end = 0;

  /* power-up resets of both domains */
  if (release < 4 || release > FIRST_RELEASE) {
    fail("power-up core reset ends in cycle %" PRId64, release);
  }
  for (int64_t cycle = 0; cycle < release; cycle++) {
    core[cycle].reset = 1;
  }
  pending_anchor = 0;
  for (int i = 0; i < ring_cycles; i++) {
    ring_line(RING_RESET, 0);
  }
  ring[0].no_check = 1;
}

static void begin_run(const char *name, const char *title, uint64_t seed)
{
  begin_run_at(name, title, seed, FIRST_RELEASE, FIRST_RING_RESET);
}

static void check_cycle(int64_t cycle)
{
  if (cycle < 0 || cycle >= MAX_CYCLES) {
    fail("cycle %" PRId64 " out of range", cycle);
  }
}

static void check_lane(int lane)
{
  if (lane < 0 || lane >= TPF_LANES) {
    fail("lane %d of %d", lane, TPF_LANES);
  }
}

/* Directed cases name lanes of the 12-lane block. A build with fewer
   lanes wraps such a lane number around its own lanes. */
static int wrap_lane(int lane)
{
  return lane % TPF_LANES;
}

static void put_cell(int64_t marker, int lane, int slot, unsigned cluster, unsigned energy,
                     int time)
{
  int64_t cycle = marker + slot;
  check_cycle(cycle);
  check_lane(lane);
  core[cycle].valid |= (uint16_t)(1u << lane);
  core[cycle].data[lane] = tpf_lane_word(cluster, energy, time);
}

static void put_word(int64_t cycle, int lane, uint32_t word)
{
  check_cycle(cycle);
  check_lane(lane);
  core[cycle].valid |= (uint16_t)(1u << lane);
  core[cycle].data[lane] = word;
}

static void put_garbage(int64_t cycle, int lane, uint32_t word)
{
  check_cycle(cycle);
  check_lane(lane);
  if (!(core[cycle].valid & (1u << lane))) {
    core[cycle].data[lane] = word;
  }
}

static void put_marker(int64_t cycle)
{
  check_cycle(cycle);
  core[cycle].marker = 1;
}

/* The bench deposits the value into the event counter at the falling
   edge in this cycle, so the run is checked for a quiet cycle there. */
static void put_preload(int64_t cycle, unsigned value)
{
  check_cycle(cycle);
  core[cycle].preload = 1;
  core[cycle].preload_value = (uint16_t)value;
  preload_count++;
}

/* The run must have dropped between drops_low and drops_high markers since
   the last core reset by the cycle, and the drop counter must then read
   between counter_low and counter_high. */
static void require_drops(int64_t cycle, uint32_t drops_low, uint32_t drops_high,
                          unsigned counter_low, unsigned counter_high, const char *what)
{
  check_cycle(cycle);
  if (goal_count >= (int)(sizeof goals / sizeof goals[0])) {
    fail("too many count goals");
  }
  struct count_goal *goal = &goals[goal_count++];
  goal->cycle = cycle;
  goal->drops_low = drops_low;
  goal->drops_high = drops_high;
  goal->counter_low = counter_low;
  goal->counter_high = counter_high;
  goal->what = what;
}

/* The capture of the given ring line must give one outcome only, and the
   drop counter in it must read between counter_low and counter_high. */
static void require_capture(int line, unsigned counter_low, unsigned counter_high,
                            const char *what)
{
  if (line < 0 || line >= ring_count || !(ring[line].flags & RING_CAPTURE)) {
    fail("goal '%s' names ring line %d, which does not capture", what, line);
  }
  if (capture_goal_count >= (int)(sizeof capture_goals / sizeof capture_goals[0])) {
    fail("too many capture goals");
  }
  struct capture_goal *goal = &capture_goals[capture_goal_count++];
  goal->line = line;
  goal->counter_low = counter_low;
  goal->counter_high = counter_high;
  goal->what = what;
}

static void core_reset(int64_t fall, int64_t release)
{
  if (release - fall < 4) {
    fail("core reset at %" PRId64 " is shorter than four cycles", fall);
  }
  for (int64_t cycle = fall; cycle < release; cycle++) {
    check_cycle(cycle);
    core[cycle].reset = 1;
  }
}

/* ring script */
static void ring_anchor(int64_t cycle)
{
  pending_anchor = cycle;
}

/* core cycle of a time in ns */
static int64_t core_cycle_at(double time)
{
  return (int64_t)floor(time / CORE_PERIOD + 0.5);
}

/* Place the falling edge of ring_clk that applies a line: the next one
   after the previous line, or the first one after the rising edge of clk
   that starts the anchor cycle. */
static double place_line(int index, int64_t anchor, int anchored)
{
  double next = index == 0 ? 0.0 : ring[index - 1].falling + RING_PERIOD;
  if (anchored) {
    double wake = (anchor - 0.5) * CORE_PERIOD;
    double first = RING_PHASE + RING_PERIOD / 2;
    double edge = first + ceil((wake - first) / RING_PERIOD + 1e-9) * RING_PERIOD;
    if (edge < first) {
      edge = first;
    }
    if (index > 0 && edge < next - 1e-6) {
      fail("ring line %d waits for cycle %" PRId64 ", which the script has passed", index,
           anchor);
    }
    next = edge;
  }
  return next;
}

static void ring_line(unsigned flags, uint8_t data)
{
  if (ring_count >= MAX_RING) {
    fail("ring script too long");
  }
  struct ring_line *line = &ring[ring_count];
  memset(line, 0, sizeof *line);
  line->flags = flags;
  line->data = data;
  if (pending_anchor >= 0) {
    line->flags |= RING_ANCHOR;
    line->anchor = pending_anchor;
    pending_anchor = -1;
  }
  line->falling = place_line(ring_count, line->anchor, (line->flags & RING_ANCHOR) != 0);
  ring_count++;
}

/* core cycle in which the last line was applied, and a free cycle after it */
static int64_t ring_last_cycle(void)
{
  return core_cycle_at(ring[ring_count - 1].falling);
}

static int64_t ring_free(int64_t gap)
{
  return core_cycle_at(ring[ring_count - 1].falling + RING_PERIOD) + gap;
}

/* Shift in ten bytes, byte 9 first, so that bytes 0 to 5 hold the
   windows, then update. The unused bytes carry a pattern. */
static void ring_program(int64_t anchor, struct tpf_windows windows, unsigned high_bits)
{
  uint8_t bytes[TPF_RING_BYTES] = {
      windows.pass2 & 0xff,  (uint8_t)((windows.pass2 >> 8) | high_bits),
      windows.pass3 & 0xff,  (uint8_t)((windows.pass3 >> 8) | high_bits),
      windows.output & 0xff, (uint8_t)((windows.output >> 8) | high_bits),
      0xa5, 0x5a, 0xc3, 0x3c};
  ring_anchor(anchor);
  for (int i = TPF_RING_BYTES - 1; i >= 0; i--) {
    ring_line(RING_SHIFT, bytes[i]);
  }
  ring_line(RING_UPDATE, 0);
  ring_line(0, 0);
}

/* capture, then shift the whole segment out, and give the capture's line */
static int ring_read(int64_t anchor)
{
  int capture = ring_count;
  ring_anchor(anchor);
  ring_line(RING_CAPTURE, 0);
  for (int i = 0; i < TPF_RING_BYTES; i++) {
    ring_line(RING_SHIFT, (uint8_t)(0x11 * i));
  }
  ring_line(0, 0);
  return capture;
}

static void ring_reset(int64_t anchor, int cycles)
{
  ring_anchor(anchor);
  for (int i = 0; i < cycles; i++) {
    ring_line(RING_RESET, 0);
  }
}

/* timeline of the core: acceptance, counters and cells */
static void simulate_core(void)
{
  struct tpf_core state;
  uint32_t tally = 0;
  memset(&state, 0, sizeof state);
  tpf_core_reset_start(&state);

  for (int64_t cycle = 0; cycle < run_end; cycle++) {
    struct core_cycle *now = &core[cycle];
    if (now->reset && (cycle == 0 || !core[cycle - 1].reset)) {
      resets[reset_count].fall = cycle;
      resets[reset_count].release = -1;
      reset_count++;
      tpf_core_reset_start(&state);
      tally = 0;
    }
    if (!now->reset && cycle > 0 && core[cycle - 1].reset) {
      resets[reset_count - 1].release = cycle;
      tpf_core_reset_end(&state, cycle);
    }

    /* A marker while the reset is taking effect has no defined outcome. */
    if (now->marker && reset_count > 0 && resets[reset_count - 1].fall > 0 &&
        cycle < resets[reset_count - 1].fall + 3) {
      fail("marker in cycle %" PRId64 " as the core reset falls", cycle);
    }
    if (now->preload) {
      for (int64_t near = cycle - 8; near <= cycle + 8; near++) {
        if (near < 0 || near >= run_end || core[near].marker || core[near].reset) {
          fail("preload in cycle %" PRId64 " is not in a quiet cycle", cycle);
        }
      }
      if (preload_applied) {
        state.event_count = now->preload_value;
      }
    }
    if (now->marker) {
      enum tpf_marker_outcome outcome = tpf_core_marker(&state, cycle);
      if (outcome == TPF_MARKER_ACCEPTED) {
        if (accepted_count >= MAX_EVENTS) {
          fail("too many events");
        }
        now->accepted = 1;
        accepted[accepted_count] = cycle;
        accepted_number[accepted_count] = state.event_count;
        accepted_count++;
      } else if (outcome == TPF_MARKER_DROPPED) {
        tally++;
      }
    }
    drop_tally[cycle] = tally;
    counter_event[cycle] = (uint16_t)state.event_count;
    counter_drop[cycle] = (uint16_t)state.drop_count;
  }
}

/* From the fall of a core reset until its hold-off ends the core publishes
   no counts, so a capture never gives the counts of those cycles. The end
   is taken a margin early. */
static int counts_withheld(int64_t cycle)
{
  for (int i = 0; i < reset_count; i++) {
    int64_t release = resets[i].release < 0 ? run_end : resets[i].release;
    if (resets[i].fall > 0 && cycle >= resets[i].fall &&
        cycle < release + COUNTER_HOLD - MARGIN) {
      return 1;
    }
  }
  return 0;
}

/* counter values that a capture sampled at the edge in the given cycle may
   give */
static int capture_counts(int64_t edge, unsigned values[2][2])
{
  int count = 0;
  int64_t low = edge - RING_SETTLE - MARGIN;
  int64_t high = edge + MARGIN;
  if (low < 0) {
    low = 0;
  }
  if (high >= run_end) {
    high = run_end - 1;
  }

  /* Counts from before the power-up reset are undefined. */
  if (edge - MARGIN <= FIRST_RELEASE + COUNTER_HOLD + RING_SETTLE) {
    fail("capture near cycle %" PRId64 " may give counts from before the power-up reset", edge);
  }

  /* counts held before a recent core reset */
  for (int i = 0; i < reset_count; i++) {
    int64_t release = resets[i].release < 0 ? run_end : resets[i].release;
    if (resets[i].fall > 0 && edge + MARGIN >= resets[i].fall &&
        edge - MARGIN <= release + COUNTER_HOLD + RING_SETTLE) {
      values[count][0] = counter_event[resets[i].fall - 1];
      values[count][1] = counter_drop[resets[i].fall - 1];
      count++;
    }
  }

  for (int64_t cycle = low; cycle <= high; cycle++) {
    if (counts_withheld(cycle)) {
      continue;
    }
    int known = 0;
    for (int i = 0; i < count; i++) {
      if (values[i][0] == counter_event[cycle] && values[i][1] == counter_drop[cycle]) {
        known = 1;
      }
    }
    if (!known) {
      if (count == 2) {
        fail("capture near cycle %" PRId64 " sees more than two counts", edge);
      }
      values[count][0] = counter_event[cycle];
      values[count][1] = counter_drop[cycle];
      count++;
    }
  }
  return count;
}

static void add_change(int64_t low, int64_t high, struct tpf_windows windows)
{
  if (change_count >= MAX_CHANGES) {
    fail("too many window changes");
  }
  changes[change_count].low = low;
  changes[change_count].high = high;
  changes[change_count].windows = windows;
  change_count++;
}

/* Run the ring script against the model. Two copies of the segment follow
   the two outcomes where the specification allows either. */
static void simulate_ring(void)
{
  struct tpf_ring either[2];
  int reset_age = -1;
  int release_age = -1;
  double release_falling = -1.0;
  int group_open = 0;

  tpf_ring_reset(&either[0]);
  tpf_ring_reset(&either[1]);

  for (int i = 0; i < ring_count; i++) {
    struct ring_line *line = &ring[i];
    int64_t edge = core_cycle_at(line->falling + RING_PERIOD / 2);
    if (edge >= run_end - 50) {
      fail("ring script runs past the end of the run");
    }

    /* Between lines ring_rst_n is high, so a reset ends in the ring cycle
       after its last line, whether or not a line follows. */
    int in_reset = (line->flags & RING_RESET) != 0;
    int strobes = line->flags & (RING_SHIFT | RING_CAPTURE | RING_UPDATE);
    /* The core holds the reset windows from within three core cycles of
       ring_rst_n falling, and the first transfer after the ring reset
       carries the ring's reset windows too. */
    if (in_reset) {
      int contiguous = i > 0 && (ring[i - 1].flags & RING_RESET) &&
                       fabs(line->falling - ring[i - 1].falling - RING_PERIOD) < 1e-6;
      reset_age = contiguous ? reset_age + 1 : 0;
      release_age = -1;
      if (reset_age == 0) {
        add_change(edge - MARGIN, edge + MARGIN, tpf_reset_windows);
      }
      release_falling = line->falling + RING_PERIOD;
    } else {
      reset_age = -1;
      release_age = release_falling < 0 ? 1000
                                         : (int)floor((line->falling - release_falling) / RING_PERIOD + 0.5);
    }

    /* check before the strobes */
    uint8_t expected = tpf_ring_out(&either[0]);
    uint8_t alternative = tpf_ring_out(&either[1]);
    if (!line->no_check && !(in_reset && (reset_age == 1 || reset_age == 2))) {
      line->flags |= RING_CHECK;
      line->expected = expected;
      line->alternative = alternative;
      if (expected != alternative) {
        line->flags |= RING_EITHER;
      }
    }

    /* strobes while a reset falls or rises */
    if (in_reset && reset_age <= 2 && strobes) {
      fail("ring line %d strobes as the ring reset falls", i);
    }
    if (release_age == 1 && strobes) {
      fail("ring line %d strobes in the second cycle after a ring reset", i);
    }
    if (release_age == 0 && (line->flags & RING_UPDATE)) {
      fail("ring line %d updates in the first cycle after a ring reset", i);
    }

    if (in_reset) {
      if (reset_age >= 2) {
        tpf_ring_reset(&either[0]);
        tpf_ring_reset(&either[1]);
      }
    } else {
      unsigned values[2][2];
      int count = 1;
      values[0][0] = values[0][1] = 0;
      if (line->flags & RING_CAPTURE) {
        count = capture_counts(edge, values);
        line->edge = edge;
        line->outcomes = count;
        line->event = values[0][0];
        line->drop = values[0][1];
      }
      int second = count - 1;
      struct tpf_windows old_windows = either[0].windows;

      /* The first copy takes a strobe in the first cycle after a ring
         reset, and the second ignores it. */
      tpf_ring_edge(&either[0], line->flags & RING_SHIFT, line->flags & RING_CAPTURE,
                    line->flags & RING_UPDATE, line->data, values[0][0], values[0][1]);
      if (release_age != 0) {
        tpf_ring_edge(&either[1], line->flags & RING_SHIFT, line->flags & RING_CAPTURE,
                      line->flags & RING_UPDATE, line->data, values[second][0],
                      values[second][1]);
      }
      if (memcmp(&either[0].windows, &either[1].windows, sizeof either[0].windows) != 0) {
        fail("ring line %d leaves two different windows", i);
      }
      if ((line->flags & RING_UPDATE) &&
          memcmp(&old_windows, &either[0].windows, sizeof old_windows) != 0) {
        add_change(edge - MARGIN, edge + MARGIN, either[0].windows);
      }
    }

    /* close a group of either-column checks */
    int differ = memcmp(either[0].segment, either[1].segment, TPF_RING_BYTES) != 0;
    if (group_open && (!differ || (line->flags & RING_CAPTURE) || i == ring_count - 1)) {
      line->flags |= RING_CLOSE;
      group_open = 0;
    }
    if (differ) {
      group_open = 1;
      if (i == ring_count - 1) {
        fail("ring script ends with two outcomes open");
      }
    }
  }
}

/* windows that the core may hold in a marker cycle */
static int marker_windows(int64_t marker, struct tpf_windows candidates[8])
{
  int count = 1;
  candidates[0] = tpf_reset_windows;
  for (int i = 0; i < change_count; i++) {
    if (changes[i].high + RING_SETTLE + MARGIN <= marker) {
      candidates[0] = changes[i].windows;
      count = 1;
    } else if (changes[i].low - MARGIN <= marker) {
      if (count >= 8) {
        fail("too many windows near cycle %" PRId64, marker);
      }
      candidates[count++] = changes[i].windows;
    }
  }
  return count;
}

static void add_output(int64_t cycle, unsigned flags, uint64_t data)
{
  if (word_count >= MAX_WORDS) {
    fail("too many output words");
  }
  if (word_count > 0 && words[word_count - 1].cycle >= cycle) {
    fail("output words of two events meet in cycle %" PRId64, cycle);
  }
  words[word_count].cycle = cycle;
  words[word_count].flags = flags;
  words[word_count].data = data;
  word_count++;
}

/* every accepted event against the model */
static void simulate_events(void)
{
  static struct tpf_event event;
  static struct tpf_result result;
  static struct tpf_result other;

  for (int e = 0; e < accepted_count; e++) {
    int64_t marker = accepted[e];
    struct tpf_windows candidates[8];
    int count = marker_windows(marker, candidates);

    memset(&event, 0, sizeof event);
    event.number = accepted_number[e];
    for (int slot = 0; slot < TPF_SLOTS; slot++) {
      for (int lane = 0; lane < TPF_LANES; lane++) {
        if (core[marker + slot].valid & (1u << lane)) {
          event.valid[lane][slot] = 1;
          event.word[lane][slot] = core[marker + slot].data[lane];
        }
      }
    }
    event.windows = candidates[0];
    tpf_compute(&event, &result);
    for (int i = 1; i < count; i++) {
      event.windows = candidates[i];
      tpf_compute(&event, &other);
      if (other.word_count != result.word_count ||
          memcmp(other.words, result.words, sizeof(uint64_t) * result.word_count) != 0) {
        fail("event at %" PRId64 " depends on windows that are still crossing", marker);
      }
    }
    if (count > 1) {
      ambiguous_events++;
    }

    /* a core reset after the marker drops the event */
    int64_t fall = -1;
    for (int i = 0; i < reset_count; i++) {
      if (resets[i].fall > marker) {
        fall = resets[i].fall;
        break;
      }
    }
    int sent = 1;
    for (int i = 0; i < result.word_count; i++) {
      int64_t cycle = tpf_output_cycle(marker, result.word_count, i);
      unsigned flags = i == result.word_count - 1 ? 1 : 0;
      if (fall >= 0 && cycle >= fall + 3) {
        sent = 0;
        continue;
      }
      if (fall >= 0 && cycle >= fall) {
        flags |= 2;
        sent = 0;
      }
      add_output(cycle, flags, result.words[i]);
      if (flags == 1) {
        if (run_last_event_word >= 0 && cycle - run_last_event_word > run_slot_cycles) {
          run_slot_cycles = cycle - run_last_event_word;
        }
        run_last_event_word = cycle;
        if (cycle - marker > run_latency_cycles) {
          run_latency_cycles = cycle - marker;
        }
      }
    }
    if (sent) {
      events_checked++;
    }
  }
}

/* writers */
static FILE *open_case(const char *kind)
{
  char path[512];
  snprintf(path, sizeof path, "%s/%s%s.%s.hex", out_folder, run_name, case_suffix, kind);
  FILE *file = fopen(path, "w");
  if (!file) {
    fail("cannot write %s", path);
  }
  fprintf(file, "// generated by model/tpf_cases.c (make cases): %s%s, %s%s\n", run_name, case_suffix,
          run_title, *case_suffix ? ", without the preload" : "");
  return file;
}

/* the revision code that every ring capture must read, for the bench */
static void write_revision(void)
{
  char path[512];
  snprintf(path, sizeof path, "%s/revision.hex", out_folder);
  FILE *file = fopen(path, "w");
  if (!file) {
    fail("cannot write %s", path);
  }
  fprintf(file, "// generated by model/tpf_cases.c (make cases): the model's revision code, which\n"
                "// every ring capture reads in bits 7:4 of bytes 1, 3 and 5\n");
  fprintf(file, "%03x\n", (unsigned)TPF_REVISION);
  if (fclose(file) != 0) {
    fail("cannot write %s", path);
  }
}

static int same_inputs(const struct core_cycle *a, const struct core_cycle *b)
{
  return a->marker == b->marker && a->valid == b->valid && a->reset == b->reset &&
         !a->accepted && !b->accepted && !a->preload && !b->preload &&
         memcmp(a->data, b->data, sizeof a->data) == 0;
}

static void write_core(void)
{
  FILE *file = open_case("core");
  for (int64_t cycle = 1; cycle < run_end; cycle++) {
    struct core_cycle *now = &core[cycle];
    int reset_change = now->reset != core[cycle - 1].reset;
    int data = 0;
    for (int lane = 0; lane < TPF_LANES; lane++) {
      data |= now->data[lane] != 0;
    }
    if (!now->marker && !now->valid && !data && !reset_change && !now->preload) {
      continue;
    }

    /* a preload line of its own, with the value in place of lane 0 */
    if (now->preload) {
      if (now->marker || now->valid || data || reset_change) {
        fail("preload in cycle %" PRId64 " meets other inputs", cycle);
      }
      fprintf(file, "%08" PRIx64 "%02x%04x%0*x%08x\n", (uint64_t)cycle, 32 | (now->reset ? 0 : 4),
              0, 8 * (CASE_LANES - 1), 0, now->preload_value);
      continue;
    }

    /* one line for a run of equal cycles */
    int64_t last = cycle;
    while (last + 1 < run_end && same_inputs(&core[last + 1], now)) {
      last++;
    }
    unsigned flags = now->marker | (reset_change ? 2 : 0) | (now->reset ? 0 : 4) |
                     (now->accepted ? 8 : 0) | (last > cycle ? 16 : 0);
    fprintf(file, "%08" PRIx64 "%02x%04x", (uint64_t)cycle, flags, now->valid);
    for (int lane = CASE_LANES - 1; lane >= 0; lane--) {
      fprintf(file, "%08x", lane < TPF_LANES ? now->data[lane] : 0);
    }
    fprintf(file, "\n");

    /* end the run with an idle line unless a written line follows */
    if (last > cycle && last + 1 < run_end && !core[last + 1].marker && !core[last + 1].valid &&
        !core[last + 1].preload && core[last + 1].reset == now->reset) {
      int busy = 0;
      for (int lane = 0; lane < TPF_LANES; lane++) {
        busy |= core[last + 1].data[lane] != 0;
      }
      if (!busy) {
        fprintf(file, "%08" PRIx64 "%02x%0*x\n", (uint64_t)(last + 1), now->reset ? 0 : 4,
                4 + 8 * CASE_LANES, 0);
      }
    }
    cycle = last;
  }
  fprintf(file, "%08" PRIx64 "%02x%0*x\n", (uint64_t)run_end, 0x80 | 4, 4 + 8 * CASE_LANES, 0);
  fprintf(file, "ffffffff%0*x\n", 6 + 8 * CASE_LANES, 0);
  fclose(file);
}

static void write_ring(void)
{
  FILE *file = open_case("ring");
  for (int i = 0; i < ring_count; i++) {
    struct ring_line *line = &ring[i];
    fprintf(file, "%08" PRIx64 "%02x%02x%02x%02x\n", (uint64_t)line->anchor, line->flags,
            line->data, line->expected, line->alternative);
  }
  fprintf(file, "ffffffffffffffff\n");
  fclose(file);
}

static void write_output(void)
{
  FILE *file = open_case("out");
  for (int i = 0; i < word_count; i++) {
    fprintf(file, "%08" PRIx64 "%08x%016" PRIx64 "\n", (uint64_t)words[i].cycle, words[i].flags,
            words[i].data);
  }
  fprintf(file, "ffffffff%024x\n", 0);
  fclose(file);
}

/* Simulate the run from its scenario. The ring flags are restored first,
   because a simulation adds its checks to them. */
static void simulate_run(int with_preload, const unsigned *ring_flags)
{
  for (int i = 0; i < ring_count; i++) {
    ring[i].flags = ring_flags[i];
  }
  preload_applied = with_preload;
  reset_count = 0;
  change_count = 0;
  word_count = 0;
  accepted_count = 0;
  events_checked = 0;
  ambiguous_events = 0;
  run_slot_cycles = 0;
  run_latency_cycles = 0;
  run_last_event_word = -1;
  simulate_core();
  simulate_ring();
  simulate_events();
  if (word_count > 0 && words[word_count - 1].cycle >= run_end - 4) {
    fail("output words after the end of the run");
  }
}

static void finish_run(int64_t end)
{
  static unsigned ring_flags[MAX_RING];

  run_end = end;
  if (run_end >= MAX_CYCLES) {
    fail("run too long");
  }
  for (int i = 0; i < ring_count; i++) {
    ring_flags[i] = ring[i].flags;
  }

  /* expected results without the preload, for designs that cannot take it */
  if (preload_count > 0) {
    simulate_run(1, ring_flags);
    int words_with = word_count;
    simulate_run(0, ring_flags);
    if (word_count != words_with) {
      fail("the preload changes the number of output words");
    }
    case_suffix = "_plain";
    write_ring();
    write_output();
    case_suffix = "";
  }

  simulate_run(1, ring_flags);
  for (int i = 0; i < goal_count; i++) {
    struct count_goal *goal = &goals[i];
    if (goal->cycle >= run_end) {
      fail("goal '%s' after the end of the run", goal->what);
    }
    uint32_t drops = drop_tally[goal->cycle];
    unsigned counter = counter_drop[goal->cycle];
    printf("%-18s %6" PRId64 " %s: %u markers dropped since the core reset, drop counter %04x, "
           "event counter %04x\n",
           run_name, goal->cycle, goal->what, drops, counter, counter_event[goal->cycle]);
    if (drops < goal->drops_low || drops > goal->drops_high || counter < goal->counter_low ||
        counter > goal->counter_high) {
      fail("%s: %u drops and drop counter %04x by cycle %" PRId64 ", wanted %u to %u and "
           "%04x to %04x",
           goal->what, drops, counter, goal->cycle, goal->drops_low, goal->drops_high,
           goal->counter_low, goal->counter_high);
    }
  }
  for (int i = 0; i < capture_goal_count; i++) {
    struct capture_goal *goal = &capture_goals[i];
    struct ring_line *line = &ring[goal->line];
    printf("%-18s %6" PRId64 " %s: capture at ring line %d, %d outcome%s, drop counter %04x, "
           "event counter %04x\n",
           run_name, line->edge, goal->what, goal->line, line->outcomes,
           line->outcomes == 1 ? "" : "s", line->drop, line->event);
    if (line->outcomes != 1 || line->drop < goal->counter_low || line->drop > goal->counter_high) {
      fail("%s: capture at ring line %d gives %d outcome%s and drop counter %04x, wanted one "
           "outcome and %04x to %04x",
           goal->what, goal->line, line->outcomes, line->outcomes == 1 ? "" : "s", line->drop,
           goal->counter_low, goal->counter_high);
    }
  }
  write_core();
  write_ring();
  write_output();
  printf("%-18s %6" PRId64 " cycles, %3d accepted, %3d checked in full, %2d crossing windows, "
         "%5d words, %4d ring lines, slot %" PRId64 ", latency %" PRId64 "\n",
         run_name, run_end, accepted_count, events_checked, ambiguous_events, word_count,
         ring_count, run_slot_cycles, run_latency_cycles);
}

/* event content */
struct event_style {
  int full;
  int density;
  int clusters;
  int spread;
  int outliers;
  int small_energy;
  int zero_energy;
  int same_cluster_runs;
  int garbage;
};

static void random_event(int64_t marker, const struct event_style *style)
{
  int cluster_list[TPF_CLUSTERS];
  int centre[TPF_CLUSTERS];
  int clusters = style->clusters > 0 ? style->clusters : uniform(1, TPF_CLUSTERS);
  int event_time = uniform(-1900, 1900);

  /* chosen clusters and their times, some of them pileup */
  for (int i = 0; i < TPF_CLUSTERS; i++) {
    cluster_list[i] = i;
  }
  for (int i = TPF_CLUSTERS - 1; i > 0; i--) {
    int j = uniform(0, i);
    int swap = cluster_list[i];
    cluster_list[i] = cluster_list[j];
    cluster_list[j] = swap;
  }
  for (int i = 0; i < TPF_CLUSTERS; i++) {
    if (chance(25)) {
      centre[i] = clamp_time(uniform(-2048, 2047));
    } else {
      centre[i] = clamp_time(event_time + uniform(-style->spread, style->spread));
    }
  }

  for (int lane = 0; lane < TPF_LANES; lane++) {
    int previous = cluster_list[uniform(0, clusters - 1)];
    for (int slot = 0; slot < TPF_SLOTS; slot++) {
      if (!style->full && !chance(style->density)) {
        if (style->garbage && chance(30)) {
          put_garbage(marker + slot, lane, (uint32_t)next_random());
        }
        continue;
      }
      int cluster = previous;
      if (!(style->same_cluster_runs && chance(style->same_cluster_runs))) {
        cluster = cluster_list[uniform(0, clusters - 1)];
      }
      previous = cluster;
      unsigned energy;
      if (style->zero_energy && chance(style->zero_energy)) {
        energy = 0;
      } else if (style->small_energy && chance(style->small_energy)) {
        energy = (unsigned)uniform(1, 4);
      } else if (chance(5)) {
        energy = 16383;
      } else {
        energy = (unsigned)uniform(1, 16383) >> uniform(0, 8);
      }
      int time = centre[cluster] + uniform(-120, 120);
      if (chance(style->outliers)) {
        time = centre[cluster] + uniform(-900, 900);
      }
      if (chance(3)) {
        time = chance(50) ? -2048 : 2047;
      }
      put_cell(marker, lane, slot, (unsigned)cluster, energy, clamp_time(time));
    }
  }
}

static struct tpf_windows windows_of(unsigned pass2, unsigned pass3, unsigned output)
{
  struct tpf_windows windows = {pass2, pass3, output};
  return windows;
}

/* runs */
static void run_workload(void)
{
  struct event_style style = {1, 100, 0, 150, 12, 0, 2, 20, 0};
  int64_t first = FIRST_RELEASE + 2 + TPF_EVENT_SPACING + 40;

  begin_run("workload", "100 full events at the 648-cycle spacing", 1);
  ring_program(200, windows_of(280, 140, 220), 0);
  ring_read(420);
  for (int e = 0; e < 100; e++) {
    int64_t marker = first + (int64_t)e * TPF_EVENT_SPACING;
    style.clusters = uniform(12, 64);
    put_marker(marker);
    random_event(marker, &style);
    if (e % 25 == 12) {
      ring_read(marker + 250);
    }
  }
  int64_t last = first + 99 * TPF_EVENT_SPACING;
  ring_read(last + 700);
  finish_run(last + 900);
}

/* 100 full events at the spacing of an 18-chip backend at 1.6 GHz, one event
   every 720 cycles */
static void run_sustained(void)
{
  struct event_style style = {1, 100, 0, 150, 12, 0, 2, 20, 0};
  const int64_t spacing = 720;
  int64_t first = FIRST_RELEASE + 2 + TPF_EVENT_SPACING + 40;

  begin_run("sustained", "100 full events at the 720-cycle spacing", 37);
  ring_program(200, windows_of(280, 140, 220), 0);
  ring_read(420);
  for (int e = 0; e < 100; e++) {
    int64_t marker = first + (int64_t)e * spacing;
    style.clusters = uniform(12, 64);
    put_marker(marker);
    random_event(marker, &style);
    if (e % 25 == 12) {
      ring_read(marker + 250);
    }
  }
  int64_t last = first + 99 * spacing;
  ring_read(last + 700);
  finish_run(last + 900);
}

/* Events with random gaps, spacings, clipping windows and stray words.
   The windows change through the ring between events. */
static void run_random(int seed)
{
  char *name = malloc(32);
  snprintf(name, 32, "random_%d", seed);
  begin_run(name, "random events, gaps, spacings and windows", 100 + (uint64_t)seed);

  int64_t previous = 60;
  int64_t marker = FIRST_RELEASE + 2 + TPF_EVENT_SPACING + uniform(0, 60);
  for (int e = 0; e < 22; e++) {
    struct event_style style;
    style.full = chance(15);
    style.density = uniform(5, 100);
    style.clusters = chance(30) ? uniform(1, 4) : uniform(1, 64);
    style.spread = uniform(10, 700);
    style.outliers = uniform(0, 40);
    style.small_energy = chance(40) ? uniform(10, 90) : 0;
    style.zero_energy = chance(30) ? uniform(5, 50) : 0;
    style.same_cluster_runs = uniform(0, 80);
    style.garbage = 1;

    /* counters read back just over 16 ring_clk cycles after the last
       marker */
    if (e > 0 && chance(30)) {
      int64_t anchor = previous + RING_SETTLE + MARGIN + uniform(2, 15);
      ring_read(anchor < ring_free(5) ? ring_free(5) : anchor);
    }

    /* new windows, early in the gap or just over 16 ring_clk cycles
       before the marker */
    if (chance(50)) {
      struct tpf_windows windows;
      int kind = uniform(0, 9);
      windows.pass2 = kind == 0 ? 0 : (kind == 1 ? 4095 : (unsigned)uniform(0, 900));
      windows.pass3 = kind == 2 ? 0 : (unsigned)uniform(0, 600);
      windows.output = kind == 3 ? 4095 : (unsigned)uniform(0, 1200);
      int64_t anchor = chance(40) ? marker - PROGRAM_LEAD : previous + uniform(20, 150);
      if (anchor < ring_free(5)) {
        anchor = ring_free(5);
      }
      if (anchor < marker - PROGRAM_LEAD) {
        ring_program(anchor, windows, chance(30) ? 0xf0 : 0);
      } else if (anchor == marker - PROGRAM_LEAD) {
        ring_program(anchor, windows, 0);
      }
    }

    /* counters read back in the gap */
    int64_t read_anchor = ring_free(uniform(5, 100));
    if (read_anchor < FIRST_RELEASE + COUNTER_HOLD + RING_SETTLE + 2 * MARGIN) {
      read_anchor = FIRST_RELEASE + COUNTER_HOLD + RING_SETTLE + 2 * MARGIN;
    }
    if (chance(40) && read_anchor + 100 < marker - 50) {
      ring_read(read_anchor);
    }

    put_marker(marker);
    random_event(marker, &style);

    /* dropped markers inside the event and stray words after it */
    if (chance(30)) {
      put_marker(marker + uniform(1, 647));
    }
    int strays = uniform(0, 12);
    for (int i = 0; i < strays; i++) {
      int64_t cycle = marker + uniform(32, 640);
      put_word(cycle, uniform(0, TPF_LANES - 1), (uint32_t)next_random());
    }

    previous = marker;
    marker += TPF_EVENT_SPACING + (chance(50) ? 0 : uniform(1, 400));
  }
  ring_read(previous + 700);
  finish_run(previous + 900);
}

/* Random events cut by core resets and ring resets at random points,
   each followed by accesses in the first cycles after the reset ends. */
static void run_reset_mix(void)
{
  begin_run("reset_mix", "random events cut by core and ring resets", 31);

  int64_t hold = FIRST_RELEASE + COUNTER_HOLD + RING_SETTLE + 2 * MARGIN;
  int64_t marker = FIRST_RELEASE + 2 + TPF_EVENT_SPACING + uniform(0, 40);
  for (int e = 0; e < 18; e++) {
    struct event_style style;
    style.full = chance(20);
    style.density = uniform(20, 100);
    style.clusters = uniform(1, 64);
    style.spread = uniform(20, 500);
    style.outliers = uniform(0, 30);
    style.small_energy = chance(30) ? uniform(10, 60) : 0;
    style.zero_energy = chance(20) ? uniform(5, 30) : 0;
    style.same_cluster_runs = uniform(0, 60);
    style.garbage = 1;

    /* new windows well before the marker */
    if (chance(50) && ring_free(5) < marker - 260) {
      struct tpf_windows windows;
      windows.pass2 = (unsigned)uniform(0, 900);
      windows.pass3 = (unsigned)uniform(0, 600);
      windows.output = (unsigned)uniform(0, 1500);
      int64_t anchor = marker - PROGRAM_LEAD - uniform(0, 20);
      ring_program(anchor < ring_free(5) ? ring_free(5) : anchor, windows, 0);
    }

    put_marker(marker);
    random_event(marker, &style);
    int kind = uniform(0, 3);

    if (kind == 0) {
      /* a core reset anywhere in the event, then markers right after it */
      int64_t fall = marker + uniform(1, 640);
      int64_t release = fall + uniform(4, 40);
      core_reset(fall, release);
      if (chance(50)) {
        put_word(fall + 4, uniform(0, TPF_LANES - 1), (uint32_t)next_random());
      }
      put_marker(release + uniform(0, 2));
      if (chance(60)) {
        put_marker(release + uniform(3, 649));
      }
      marker = release + TPF_EVENT_SPACING + 2 + uniform(0, 30);
      ring_read(release + COUNTER_HOLD + RING_SETTLE + 2 * MARGIN + 200);
      if (ring_free(5) > marker - 260) {
        marker = ring_free(300);
      }
      continue;
    }

    if (kind == 1) {
      /* a ring reset anywhere in the event, then a capture or a shift in
         the first ring_clk cycle after it */
      int64_t anchor = marker + uniform(10, 450);
      if (anchor < ring_free(5)) {
        anchor = ring_free(5);
      }
      ring_reset(anchor, uniform(4, 12));
      ring_line(chance(50) ? RING_CAPTURE : RING_SHIFT, (uint8_t)uniform(1, 255));
      ring_line(0, 0);
      for (int i = 0; i < TPF_RING_BYTES; i++) {
        ring_line(RING_SHIFT, 0);
      }
      ring_line(RING_CAPTURE, 0);
      for (int i = 0; i < TPF_RING_BYTES; i++) {
        ring_line(RING_SHIFT, 0);
      }
      ring_line(0, 0);

      /* the next marker after the reset windows have crossed */
      int64_t next = ring_free(RING_SETTLE + 3 * MARGIN);
      marker = next > marker + TPF_EVENT_SPACING ? next : marker + TPF_EVENT_SPACING;
      continue;
    }

    /* a quiet event, read back once the counters have settled */
    if (chance(60)) {
      int64_t anchor = marker + RING_SETTLE + MARGIN + uniform(2, 40);
      if (anchor < ring_free(5)) {
        anchor = ring_free(5);
      }
      if (anchor > hold) {
        ring_read(anchor);
      }
    }
    marker += TPF_EVENT_SPACING + (chance(50) ? 0 : uniform(1, 200));
    if (ring_free(5) > marker - 100) {
      marker = ring_free(100);
    }
  }
  ring_read(marker + 200);
  finish_run(ring_free(900));
}

/* directed corners */
static void run_corners(void)
{
  int64_t marker = FIRST_RELEASE + 2 + TPF_EVENT_SPACING + 30;
  begin_run("corners", "extreme values, ties, clipping, empty events and full windows", 7);

#define NEXT_EVENT() (marker += TPF_EVENT_SPACING + 20, put_marker(marker))

  /* all cells in one cluster at the largest energy, at either end of time */
  put_marker(marker);
  for (int lane = 0; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < TPF_SLOTS; slot++) {
      put_cell(marker, lane, slot, 63, 16383, 2047);
    }
  }
  NEXT_EVENT();
  for (int lane = 0; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < TPF_SLOTS; slot++) {
      put_cell(marker, lane, slot, 0, 16383, -2048);
    }
  }
  NEXT_EVENT();
  for (int lane = 0; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < TPF_SLOTS; slot++) {
      put_cell(marker, lane, slot, 31, 16383, slot < 16 ? -2048 : 2047);
    }
  }

  /* rounding ties of both signs, in cluster means and the event time */
  NEXT_EVENT();
  put_cell(marker, 0, 0, 1, 16383, -2048);
  put_cell(marker, 1, 0, 1, 16383, 2047);
  put_cell(marker, 2, 3, 2, 3, 0);
  put_cell(marker, 2, 4, 2, 3, 1);
  put_cell(marker, 3, 5, 3, 1, -3);
  put_cell(marker, 4, 5, 3, 1, -4);
  put_cell(marker, 5, 6, 4, 2, 7);
  put_cell(marker, 5, 7, 4, 2, 8);
  put_cell(marker, wrap_lane(6), 9, 5, 5, -100);
  put_cell(marker, wrap_lane(7), 9, 5, 5, -101);
  NEXT_EVENT();
  put_cell(marker, 0, 0, 10, 500, -1);
  put_cell(marker, 1, 0, 11, 500, -2);
  NEXT_EVENT();
  put_cell(marker, 0, 0, 10, 500, 0);
  put_cell(marker, 1, 0, 11, 500, 1);
  NEXT_EVENT();
  put_cell(marker, 0, 0, 12, 1, 64);
  put_cell(marker, 0, 1, 13, 1, -65);

  /* histogram ties: equal triples, and S(k) equal to S(k + 1) */
  NEXT_EVENT();
  put_cell(marker, 0, 0, 1, 100, -1000);
  put_cell(marker, 1, 0, 2, 100, 1000);
  NEXT_EVENT();
  put_cell(marker, 0, 0, 20, 300, -2048);
  put_cell(marker, 0, 1, 21, 300, -1856);
  put_cell(marker, 0, 2, 22, 300, 1856);
  put_cell(marker, 0, 3, 23, 300, 2047);
  NEXT_EVENT();
  put_cell(marker, 3, 0, 40, 7, 10);
  put_cell(marker, 4, 0, 41, 7, 200);
  put_cell(marker, 5, 0, 42, 7, 400);
  put_cell(marker, wrap_lane(6), 0, 43, 7, 600);

  /* clusters emptied by clipping in pass 2 and in pass 3 */
  NEXT_EVENT();
  put_cell(marker, 0, 0, 20, 50, 690);
  put_cell(marker, 0, 1, 20, 50, 1310);
  put_cell(marker, 1, 0, 21, 50, 840);
  put_cell(marker, 1, 1, 21, 50, 1160);
  put_cell(marker, 2, 0, 22, 50, -1400);
  put_cell(marker, 2, 1, 22, 50, -600);
  put_cell(marker, 3, 0, 23, 77, 1000);

  /* no energy: zero-energy cells, then no cells at all */
  NEXT_EVENT();
  for (int lane = 0; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < TPF_SLOTS; slot += 3) {
      put_cell(marker, lane, slot, (unsigned)(lane * 5 + slot) & 63, 0, slot * 60 - 900);
    }
  }
  NEXT_EVENT();

  /* all 64 clusters in the output window */
  NEXT_EVENT();
  for (int cluster = 0; cluster < 64; cluster++) {
    put_cell(marker, cluster % TPF_LANES, cluster / TPF_LANES, (unsigned)cluster,
             (unsigned)(100 + cluster * 37), 300 + (cluster % 9) * 20 - 80);
  }

  /* only cluster 63 in the window */
  NEXT_EVENT();
  for (int cluster = 0; cluster < 63; cluster++) {
    put_cell(marker, cluster % TPF_LANES, cluster / TPF_LANES, (unsigned)cluster, 10,
             cluster % 2 ? -1500 + cluster : 1500 - cluster);
  }
  put_cell(marker, 3, 31, 63, 16383, 0);

  /* output window at its edge */
  NEXT_EVENT();
  put_cell(marker, 0, 0, 0, 1000, 0);
  put_cell(marker, 0, 1, 1, 1, 200);
  put_cell(marker, 0, 2, 2, 1, -201);

  /* A cell exactly window 3 from mean2 (-25) stays in pass 3. */
  NEXT_EVENT();
  put_cell(marker, 1, 0, 3, 200, -100);
  put_cell(marker, 1, 1, 3, 100, 125);

  /* windows at zero, then at their largest */
  ring_program(marker + 100, windows_of(0, 0, 0), 0);
  NEXT_EVENT();
  for (int lane = 0; lane < TPF_LANES; lane++) {
    put_cell(marker, lane, 0, 7, 100, 10);
    put_cell(marker, lane, 1, 7, 100, 11);
    put_cell(marker, lane, 2, 8, 100, 10);
  }
  ring_program(marker + 100, windows_of(4095, 4095, 4095), 0);
  NEXT_EVENT();
  for (int lane = 0; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < TPF_SLOTS; slot++) {
      put_cell(marker, lane, slot, (unsigned)(slot * 2 + (lane & 1)), 16383,
               slot % 2 ? -2048 : 2047);
    }
  }
  ring_program(marker + 100, windows_of(280, 20, 1), 0);
  NEXT_EVENT();
  put_cell(marker, 0, 0, 0, 1000, 0);
  put_cell(marker, 0, 1, 1, 1, 1);
  put_cell(marker, 0, 2, 2, 1, -2);
  put_cell(marker, 1, 0, 3, 100, 700);
  put_cell(marker, 1, 1, 3, 100, 720);
  put_cell(marker, 1, 2, 3, 100, 741);
  ring_read(marker + 300);
  finish_run(marker + 700);
#undef NEXT_EVENT
}

/* markers after a core reset, a reset in mid-traffic, and the windows
   reloaded from the ring */
static void run_core_reset(void)
{
  struct event_style style = {0, 70, 0, 200, 20, 0, 0, 30, 1};
  int64_t marker = FIRST_RELEASE + 2 + TPF_EVENT_SPACING + 10;

  begin_run("core_reset", "markers after a core reset, reset in mid-traffic", 11);

  /* windows programmed twice, then an event */
  ring_program(100, windows_of(90, 40, 900), 0);
  ring_program(300, windows_of(170, 60, 120), 0);
  style.clusters = 20;
  put_marker(marker);
  random_event(marker, &style);

  /* A second event is in its output burst when the reset falls. */
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  for (int cluster = 0; cluster < 64; cluster++) {
    put_cell(marker, cluster % TPF_LANES, cluster / TPF_LANES, (unsigned)cluster, 500, 100);
  }
  int64_t fall = marker + 600 - 30;
  int64_t release = fall + 12;
  core_reset(fall, release);

  /* lane words and markers during the reset are ignored */
  put_marker(fall + 5);
  put_word(fall + 6, 2, tpf_lane_word(3, 1000, 0));

  /* R is ignored, R + 30, R + 648 and R + 649 are dropped, R + 650 is
     accepted */
  put_marker(release);
  put_cell(release, 0, 0, 9, 4000, 600);
  put_marker(release + 30);
  put_marker(release + 648);
  put_marker(release + 649);
  marker = release + 650;
  put_marker(marker);
  style.clusters = 30;
  random_event(marker, &style);
  ring_read(marker + 700);

  /* a reset early in an event, then R + 1 ignored and R + 2 dropped */
  marker += TPF_EVENT_SPACING + 300;
  put_marker(marker);
  random_event(marker, &style);
  fall = marker + 15;
  release = fall + 6;
  core_reset(fall, release);
  for (int slot = 15; slot < 32; slot++) {
    put_word(fall + slot - 15 + 1, 4, tpf_lane_word(4, 2000, -300));
  }
  put_marker(release + 1);
  put_marker(release + 2);
  marker = release + 650;
  put_marker(marker);
  random_event(marker, &style);
  put_marker(marker + 1);
  ring_read(marker + 200);

  /* a reset during pass 2, then the first accepted marker at R + 650 */
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  random_event(marker, &style);
  fall = marker + 150;
  release = fall + 40;
  core_reset(fall, release);
  marker = release + 650;
  put_marker(marker);
  style.clusters = 50;
  random_event(marker, &style);
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  random_event(marker, &style);
  ring_read(marker + 700);
  finish_run(marker + 900);
}

/* power-up with a short core reset, ring reset alone, windows back to
   their defaults, and accesses right after the reset ends */
static void run_ring_reset(void)
{
  struct event_style style = {0, 80, 25, 350, 30, 0, 0, 30, 1};
  struct event_style full = {1, 100, 0, 150, 12, 0, 2, 20, 0};
  int64_t marker = SHORT_RELEASE + 650;

  begin_run_at("ring_reset", "power-up with a short core reset, ring reset alone in mid-traffic", 13,
               SHORT_RELEASE, LONG_RING_RESET);

  /* The core reset ends in cycle 5, before the ring reset has acted, and
     the ring stays in reset for 760 ring cycles. Markers from R + 650 and
     every 648 cycles after it, each with 32 cells on every lane, run under
     the reset windows, whatever state the ring side powered up in. */
  int64_t ring_release = ring_last_cycle();
  while (marker + TPF_SLOTS + 2 * MARGIN < ring_release) {
    full.clusters = uniform(12, 64);
    put_marker(marker);
    random_event(marker, &full);
    marker += TPF_EVENT_SPACING;
  }

  /* windows programmed twice, then an event */
  ring_program(ring_free(10), windows_of(60, 30, 700), 0);
  ring_program(ring_free(10), windows_of(400, 250, 90), 0);
  int64_t settled = ring_last_cycle() + RING_SETTLE + 3 * MARGIN;
  if (marker < settled) {
    marker = settled;
  }
  put_marker(marker);
  random_event(marker, &style);

  /* A ring reset during the event, which keeps the windows of its
     marker. Strobes during the reset have no effect, and a capture comes
     in the first cycle after it. */
  ring_reset(marker + 40, 3);
  ring_line(RING_RESET | RING_SHIFT, 0x77);
  ring_line(RING_RESET | RING_CAPTURE | RING_UPDATE, 0x12);
  ring_line(RING_RESET, 0);
  ring_line(RING_CAPTURE, 0);
  ring_line(0, 0);
  for (int i = 0; i < TPF_RING_BYTES + 1; i++) {
    ring_line(RING_SHIFT, 0);
  }
  ring_read(ring_free(10));

  /* the next event uses the reset windows */
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  random_event(marker, &style);

  /* new windows, and an event in its output burst when the ring reset
     falls */
  ring_program(marker + 100, windows_of(500, 300, 2000), 0);
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  for (int cluster = 0; cluster < 64; cluster++) {
    put_cell(marker, cluster % TPF_LANES, cluster / TPF_LANES, (unsigned)cluster, 300,
             cluster * 10 - 300);
  }
  ring_reset(marker + 570, 12);

  /* a shift in the first cycle after the ring reset, and a marker in the
     first core cycle after it */
  ring_line(RING_SHIFT, 0x96);
  int64_t after = ring_last_cycle() + 1;
  ring_line(0, 0);
  for (int i = 0; i < TPF_RING_BYTES; i++) {
    ring_line(RING_SHIFT, 0);
  }
  ring_line(RING_CAPTURE, 0);
  for (int i = 0; i < TPF_RING_BYTES; i++) {
    ring_line(RING_SHIFT, 0);
  }
  ring_line(0, 0);
  if (after < marker + TPF_EVENT_SPACING) {
    fail("ring reset ends too early");
  }

  /* Its windows may still be crossing, so its cells give the same result
     under either. */
  marker = after;
  put_marker(marker);
  for (int lane = 0; lane < TPF_LANES; lane++) {
    put_cell(marker, lane, lane, 6, 1000, 50);
    put_cell(marker, lane, lane + 1, 9, 1000, 60);
  }
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  random_event(marker, &style);
  ring_read(marker + 300);

  /* A core reset inside a long ring reset, and the first event after it
     accepted while the ring is still in reset, under the reset windows:
     the cell at 250 lies outside window 3 (150) of mean 2 (63). */
  {
    int64_t start = ring_free(20) > marker + 700 ? ring_free(20) : marker + 700;
    int64_t fall = start + RING_SETTLE;
    int64_t release = fall + 10;
    marker = release + 2 + TPF_EVENT_SPACING;
    ring_reset(start, (int)ceil((marker + 2 * MARGIN - start) * CORE_PERIOD / RING_PERIOD) + 1);
    if (ring_last_cycle() < marker + 2 * MARGIN) {
      fail("ring reset ends before its event's marker");
    }
    core_reset(fall, release);
    put_marker(marker);
    for (int lane = 0; lane < TPF_LANES; lane++) {
      put_cell(marker, lane, 0, 5, 1000, 0);
      put_cell(marker, lane, 1, 5, 1000, 0);
      put_cell(marker, lane, 2, 5, 1000, 0);
      put_cell(marker, lane, 3, 5, 1000, 250);
    }
    ring_read(marker + 300);
  }

  /* Windows programmed in mid-traffic, then a long ring reset alone: an
     event whose marker comes while the ring is in reset runs under the
     reset windows, not the programmed ones. The cell at 120 lies outside
     window 2 (60) of mean 1 (30) and inside 300. */
  ring_program(ring_free(10), windows_of(60, 30, 700), 0);
  marker += TPF_EVENT_SPACING;
  if (marker < ring_last_cycle() + RING_SETTLE + 3 * MARGIN) {
    marker = ring_last_cycle() + RING_SETTLE + 3 * MARGIN;
  }
  put_marker(marker);
  random_event(marker, &style);
  {
    int64_t start = marker + 200;
    int64_t inside = start + RING_SETTLE + 3 * MARGIN;
    if (inside < marker + TPF_EVENT_SPACING) {
      inside = marker + TPF_EVENT_SPACING;
    }
    ring_reset(start, (int)ceil((inside + 2 * MARGIN - start) * CORE_PERIOD / RING_PERIOD) + 2);
    if (ring_last_cycle() < inside + 2 * MARGIN) {
      fail("ring reset ends before its event's marker");
    }
    marker = inside;
    put_marker(marker);
    for (int lane = 0; lane < TPF_LANES; lane++) {
      put_cell(marker, lane, 0, 7, 1000, 0);
      put_cell(marker, lane, 1, 7, 1000, 0);
      put_cell(marker, lane, 2, 7, 1000, 0);
      put_cell(marker, lane, 3, 7, 1000, 120);
    }
    ring_read(ring_free(10));
  }
  finish_run(marker + 800);
}

/* the marker and slot cases of the plan review */
/* Replay events from the marker given: the same cluster in consecutive
   replay slots, and events without energy. Returns the last marker. */
static int64_t replay_events(int64_t marker)
{
  /* cluster 5 in slots 0, 1 and 2, all inside the windows */
  put_marker(marker);
  for (int lane = 0; lane < TPF_LANES; lane++) {
    put_cell(marker, lane, 0, 5, (unsigned)(900 + lane), 250 + lane);
    put_cell(marker, lane, 1, 5, (unsigned)(700 + lane), 260 - lane);
    put_cell(marker, lane, 2, 5, (unsigned)(1100 + lane * 3), 240);
    put_cell(marker, lane, 3, 6, 100, 240);
  }
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  for (int slot = 0; slot < 3; slot++) {
    put_cell(marker, 0, slot, 5, 5000, -400 + slot * 30);
  }
  for (int slot = 0; slot < 32; slot++) {
    put_cell(marker, 1, slot, (unsigned)(slot / 4), (unsigned)(50 + slot), -400 + slot);
    put_cell(marker, 2, slot, (unsigned)(slot / 2), (unsigned)(60 + slot), -390 + slot);
    put_cell(marker, 3, slot, 5, 10, -420 + slot * 3);
  }

  /* events without energy */
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  for (int slot = 0; slot < 32; slot++) {
    put_cell(marker, slot % TPF_LANES, slot, 5, 0, 100);
  }
  marker += TPF_EVENT_SPACING;
  put_marker(marker);

  /* a bank read in every cycle of pass 2 on one cluster */
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  for (int lane = 0; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < 32; slot++) {
      put_cell(marker, lane, slot, 5, (unsigned)(200 + slot * lane), -100 + slot * 3 - lane);
    }
  }
  return marker;
}

static void run_slots(void)
{
  int64_t marker = FIRST_RELEASE + 2 + TPF_EVENT_SPACING + 3;

  begin_run("slots", "second marker at slot 10, long lanes, stray words, forwarding, replay", 17);

  /* a second marker at slot 10, a lane valid for 42 cycles, and stray words */
  put_marker(marker);
  put_marker(marker + 10);
  for (int slot = 0; slot < 42; slot++) {
    put_word(marker + slot, 0, tpf_lane_word(17, 16383, slot < 32 ? 400 : 1900));
  }
  for (int lane = 1; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < 32; slot += 2) {
      put_cell(marker, lane, slot, (unsigned)(lane + 20), (unsigned)(lane * 300), slot * 9);
    }
  }
  for (int cycle = 42; cycle < 640; cycle += 37) {
    put_word(marker + cycle, cycle % TPF_LANES, tpf_lane_word(17, 16383, -2000));
  }
  put_word(marker - 5, 3, tpf_lane_word(17, 16383, -2000));
  put_word(marker - 1, 4, tpf_lane_word(18, 16383, -2000));

  /* lane 0 with 32 cells of cluster 5 */
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  for (int slot = 0; slot < 32; slot++) {
    put_cell(marker, 0, slot, 5, 100, slot < 30 ? 510 : 1500);
  }

  /* back-to-back events with one cluster in the last and first slot */
  for (int e = 0; e < 3; e++) {
    marker += TPF_EVENT_SPACING;
    put_marker(marker);
    for (int lane = 0; lane < TPF_LANES; lane++) {
      put_cell(marker, lane, 0, 44, (unsigned)(1000 + e * 100 + lane), -700 + e * 50);
      put_cell(marker, lane, 31, 44, (unsigned)(3000 - lane), 300 - e * 100 + lane);
      put_cell(marker, lane, 30, 44, 16383, 200 + e * 13);
      put_cell(marker, lane, 15, (unsigned)(e + lane), 800, -50 * lane);
    }
  }

  /* Valid words on every lane in every cycle outside the slots, in the
     clusters that the events use, at the largest energy and extreme
     times. A word taken in any phase of an event changes its result. */
  for (int e = 0; e < 3; e++) {
    marker += TPF_EVENT_SPACING;
    put_marker(marker);
    for (int lane = 0; lane < TPF_LANES; lane++) {
      for (int slot = 0; slot < TPF_SLOTS; slot++) {
        put_cell(marker, lane, slot, (unsigned)(lane * 5 + slot + e) & 63,
                 (unsigned)(200 + lane * 40 + slot * 9), (lane * 7 + slot * 3 + e * 13) % 120 - 60);
      }
    }
    for (int64_t cycle = TPF_SLOTS; cycle < TPF_EVENT_SPACING; cycle++) {
      for (int lane = 0; lane < TPF_LANES; lane++) {
        put_word(marker + cycle, lane,
                 tpf_lane_word((unsigned)(cycle * 5 + lane * 11) & 63, 16383, cycle % 2 ? 2047 : -2048));
      }
    }
  }

  /* the marker 647 cycles after an accepted one is dropped, 648 after
     is accepted, and a marker held high is accepted once */
  put_marker(marker + 647);
  put_cell(marker + 647, 2, 0, 2, 9000, 1000);
  marker += TPF_EVENT_SPACING;
  put_marker(marker);
  put_cell(marker, 2, 0, 3, 9000, -1000);
  marker += TPF_EVENT_SPACING + 5;
  for (int cycle = 0; cycle < 40; cycle++) {
    put_marker(marker + cycle);
  }
  for (int slot = 0; slot < 32; slot++) {
    put_cell(marker, slot % TPF_LANES, slot, 60, 12000, slot * 20 - 300);
  }
  ring_read(marker + 700);

  /* The replay events follow in the same run, since the bench has twelve
     runs at most and the sustained case takes one. */
  marker = replay_events(marker + 900 + 7);
  ring_read(marker + 700);
  finish_run(marker + 900);
}

/* the replay and counter-crossing cases of the second review */

/* Core resets while the counters cross to the ring, with captures in the
   ring cycles after the reset. A capture in the hold-off gives the counts
   from before the reset, and a later one either those or the counts since
   it. Then a marker storm takes the drop counter to its saturation at
   0xFFFF, and a preload takes the event counter across its wrap. */

/* cycles of the marker held high in the storm's three stretches */
#define STORM_FIRST 65630
#define STORM_SECOND 200
#define STORM_THIRD 1400

static void run_counter_reset(void)
{
  int64_t cycle = FIRST_RELEASE + 2;

  begin_run("counter_reset",
            "core reset while the counters cross, drop counter saturation, event counter wrap", 23);

  for (int round = 0; round < 4; round++) {
    /* a marker held high builds a drop count of many bits */
    int64_t length = round == 0 ? 4200 : 1500 + round * 700;
    for (int64_t i = 0; i < length; i++) {
      put_marker(cycle + i);
    }
    cycle += length + TPF_OUTPUT_OFFSET + 50;
    ring_read(cycle);
    cycle = ring_free(20);

    /* the reset, at a different phase of ring_clk each round */
    int64_t fall = cycle + round * 3;
    int64_t release = fall + 6 + round;
    core_reset(fall, release);

    ring_anchor(release - 2);
    for (int capture = 0; capture < 8; capture++) {
      ring_line(RING_CAPTURE, 0);
      ring_line(RING_SHIFT, 0);
    }
    for (int capture = 0; capture < 3; capture++) {
      ring_line(RING_CAPTURE, 0);
      for (int i = 0; i < TPF_RING_BYTES; i++) {
        ring_line(RING_SHIFT, 0);
      }
    }
    ring_line(0, 0);
    ring_read(ring_free(20));
    cycle = ring_free(20);
  }

  /* A marker storm: a marker held high drops 647 markers in every 648
     cycles. The first stretch leaves the drop counter just short of
     0xFFFF, which a capture reads once the counts have settled. */
  int64_t quiet = RING_SETTLE + 3 * MARGIN + 10;
  for (int64_t i = 0; i < STORM_FIRST; i++) {
    put_marker(cycle + i);
  }
  cycle += STORM_FIRST;
  require_drops(cycle, 65520, 65534, 0xfff0, 0xfffe, "short of saturation");
  ring_read(cycle + quiet);

  /* The second stretch takes the count past 65,540 drops, and the drop
     counter reads 0xFFFF. */
  cycle = ring_free(20);
  for (int64_t i = 0; i < STORM_SECOND; i++) {
    put_marker(cycle + i);
  }
  cycle += STORM_SECOND;
  require_drops(cycle, 65540, 70000, 0xffff, 0xffff, "saturated");
  ring_read(cycle + quiet);

  /* Further drops leave it at 0xFFFF, while the event counter goes on
     counting the markers accepted among them. */
  cycle = ring_free(20);
  for (int64_t i = 0; i < STORM_THIRD; i++) {
    put_marker(cycle + i);
  }
  cycle += STORM_THIRD;
  require_drops(cycle, 66800, 80000, 0xffff, 0xffff, "after further drops");
  ring_read(cycle + quiet);

  /* A core reset clears it, and it counts again from 0. A capture inside
     the hold-off still reads 0xFFFF from before the reset, when the
     counter already holds 2. Once the hold-off and the transfer are over,
     the three markers dropped after the reset read back as 3. */
  int64_t fall = ring_free(20);
  int64_t release = fall + 8;
  core_reset(fall, release);
  put_marker(release + 2);
  put_marker(release + 3);
  put_marker(release + 40);
  require_capture(ring_read(release + 28), 0xffff, 0xffff, "inside the hold-off");
  cycle = release + COUNTER_HOLD + RING_SETTLE + 3 * MARGIN + 100;
  require_drops(cycle, 3, 3, 3, 3, "after the core reset");
  require_capture(ring_read(cycle), 3, 3, "after the hold-off");

  /* Preload the event counter three short of its wrap in a quiet cycle,
     because 65,536 accepted events would take 42 million cycles. Four
     events then take it across, each read back through the ring. */
  int64_t marker = ring_free(30);
  if (marker < release + 2 + TPF_EVENT_SPACING + 20) {
    marker = release + 2 + TPF_EVENT_SPACING + 20;
  }
  put_preload(marker - 15, 0xfffd);
  for (int e = 0; e < 4; e++) {
    if (e > 0) {
      marker += TPF_EVENT_SPACING;
    }
    put_marker(marker);
    for (int lane = 0; lane < TPF_LANES; lane++) {
      put_cell(marker, lane, e + lane, (unsigned)(lane * 5 + e) & 63, (unsigned)(500 + lane * 10),
               e * 100 - 150 + lane);
    }
    if (e == 1) {
      put_marker(marker + 300);
    }
    ring_read(marker + 200);
  }
  finish_run(marker + 900);
}

/* ring programming and read-back */
static void run_ring_access(void)
{
  int64_t marker = FIRST_RELEASE + 2 + TPF_EVENT_SPACING + 20;

  begin_run("ring", "ring programming, pass-through and read-back", 29);

  /* read the reset windows, then program with bits 7:4 set */
  ring_read(FIRST_RELEASE + COUNTER_HOLD + RING_SETTLE + 2 * MARGIN);
  ring_program(ring_free(5), windows_of(0x5a3, 0x0c7, 0x9e1), 0xf0);
  ring_read(ring_free(5));

  /* capture, shift and update at one edge, then shift and update */
  ring_anchor(ring_free(5));
  for (int i = 0; i < 6; i++) {
    ring_line(RING_SHIFT, (uint8_t)(0x21 + i * 0x11));
  }
  ring_line(RING_CAPTURE | RING_SHIFT | RING_UPDATE, 0xee);
  for (int i = 0; i < TPF_RING_BYTES; i++) {
    ring_line(RING_SHIFT, (uint8_t)(0x3c ^ i));
  }
  ring_line(RING_SHIFT | RING_UPDATE, 0xd2);
  ring_line(RING_CAPTURE, 0);
  for (int i = 0; i < TPF_RING_BYTES; i++) {
    ring_line(RING_SHIFT, 0);
  }

  /* ten shifts move a full segment to the next node */
  ring_anchor(ring_free(5));
  for (int i = 0; i < 2 * TPF_RING_BYTES; i++) {
    ring_line(RING_SHIFT, (uint8_t)(0x80 + i * 7));
  }
  ring_line(0, 0);
  ring_line(RING_SHIFT, 0x01);

  /* an event under the windows of the last update, with dropped markers */
  if (ring_free(RING_SETTLE + 2 * MARGIN) > marker) {
    marker = ring_free(RING_SETTLE + 2 * MARGIN);
  }
  put_marker(marker);
  for (int lane = 0; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < 20; slot++) {
      put_cell(marker, lane, slot, (unsigned)(slot & 7), 1000, (slot * 37 + lane * 11) % 500 - 250);
    }
  }
  put_marker(marker + 100);
  put_marker(marker + 101);
  ring_read(marker + 400);

  /* windows read back after an update, then used by the next event */
  ring_program(marker + 600, windows_of(3, 2, 1), 0);
  ring_read(ring_free(5));
  marker += TPF_EVENT_SPACING + 300;
  put_marker(marker);
  for (int lane = 0; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < 20; slot++) {
      put_cell(marker, lane, slot, (unsigned)(slot & 7), 1000, (slot * 37 + lane * 11) % 10 - 5);
    }
  }
  ring_read(marker + 400);
  finish_run(marker + 800);
}

int main(int argc, char **argv)
{
  if (argc != 3) {
    fprintf(stderr, "usage: tpf_cases FOLDER CORE_PERIOD_NS\n");
    return 2;
  }
  out_folder = argv[1];
  char *period_end;
  double period = strtod(argv[2], &period_end);
  if (*period_end != '\0' || period < 0.2 || period > 2.0) {
    fprintf(stderr, "tpf_cases: core period '%s' ns is not a number between 0.2 and 2\n", argv[2]);
    return 2;
  }
  /* the bench's clock: each half period rounded to 1 ps */
  CORE_PERIOD = 2.0 * round(period * 1000.0 / 2.0) / 1000.0;
  RING_SETTLE = (int64_t)ceil(16 * RING_PERIOD / CORE_PERIOD);
  PROGRAM_LEAD = (int64_t)ceil(154.0 / CORE_PERIOD);
  core = calloc(MAX_CYCLES, sizeof(struct core_cycle));
  if (!core) {
    return 1;
  }

  run_workload();
  run_sustained();
  for (int seed = 1; seed <= 3; seed++) {
    run_random(seed);
  }
  run_corners();
  run_reset_mix();
  run_core_reset();
  run_ring_reset();
  run_slots();
  run_counter_reset();
  run_ring_access();
  write_revision();
  return 0;
}
