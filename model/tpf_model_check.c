/* Mineral-TPF model self-tests */

#include <inttypes.h>
#include <stdio.h>
#include <string.h>

#include "tpf_model.h"

/* Figures that follow the build: the energy of full lanes, the revision
   code, and bytes 1, 3 and 5 of a capture of the reset windows, whose bits
   7:4 carry the code */
#if TPF_LANES == 12
#define FULL_ENERGY 6291072
#define FULL_WORD 0x17ffa01ffffULL
#define EXPECTED_REVISION 0x041
#define CAPTURED_BYTE_1 0x11
#define CAPTURED_BYTE_3 0x40
#define CAPTURED_BYTE_5 0x00
#elif TPF_LANES == 6
#define FULL_ENERGY 3145536
#define FULL_WORD 0xbffd01ffffULL
#define EXPECTED_REVISION 0x111
#define CAPTURED_BYTE_1 0x11
#define CAPTURED_BYTE_3 0x10
#define CAPTURED_BYTE_5 0x10
#else
#error "no expected figures for this lane count"
#endif

static int checks;
static int failures;

static void expect(const char *name, int64_t seen, int64_t expected)
{
  checks++;
  if (seen != expected) {
    failures++;
    printf("FAIL %s: expected %" PRId64 " (0x%" PRIx64 "), seen %" PRId64 " (0x%" PRIx64 ")\n",
           name, expected, (uint64_t)expected, seen, (uint64_t)seen);
  }
}

static void clear_event(struct tpf_event *event, unsigned number)
{
  memset(event, 0, sizeof *event);
  event->windows = tpf_reset_windows;
  event->number = number;
}

static void put(struct tpf_event *event, int lane, int slot, unsigned cluster, unsigned energy,
                int time)
{
  event->valid[lane][slot] = 1;
  event->word[lane][slot] = tpf_lane_word(cluster, energy, time);
}

/* rounding, ties away from zero, saturation */
static void check_rounding(void)
{
  puts("rounding");
  expect("5/2", tpf_round_divide(5, 2), 3);
  expect("-5/2", tpf_round_divide(-5, 2), -3);
  expect("7/4", tpf_round_divide(7, 4), 2);
  expect("-7/4", tpf_round_divide(-7, 4), -2);
  expect("1/4", tpf_round_divide(1, 4), 0);
  expect("-1/4", tpf_round_divide(-1, 4), 0);
  expect("2/4", tpf_round_divide(2, 4), 1);
  expect("-2/4", tpf_round_divide(-2, 4), -1);
  expect("-6/4", tpf_round_divide(-6, 4), -2);
  expect("-16383/32766", tpf_round_divide(-16383, 32766), -1);
  expect("3e9/1", tpf_round_divide(3000000000LL, 1), 2047);
  expect("-3e9/1", tpf_round_divide(-3000000000LL, 1), -2048);
  expect("-4097/2", tpf_round_divide(-4097, 2), -2048);
}

/* word packing */
static void check_words(void)
{
  puts("word fields");
  expect("lane word", tpf_lane_word(5, 100, -2), 0x14064ffe);
  expect("lane word time", tpf_word_time(0x00000800), -2048);
  expect("lane word energy", tpf_word_energy(0x03fff000), 16383);
  expect("cluster word", (int64_t)tpf_cluster_word(5, 510, 3200), 0x32007f85);
  expect("cluster word negative", (int64_t)tpf_cluster_word(63, -1, 1), 0x7ffff);
  expect("event word", (int64_t)tpf_event_word(510, 3200, 37, 1, 1), 0x0001032800c801feLL);
  expect("event word negative", (int64_t)tpf_event_word(-1, 0, 0, 64, 0xffff),
         (int64_t)0xffff800000000fffULL);
}

/* Lane 0 carries 32 cells of cluster 5: slots 0 to 29 at t = 510 and
   slots 30 and 31 at t = 1500, each of energy 100. Pass 1 gives
   1830000 / 3200 = 571.875, so 572. Pass 2 keeps only t = 510 (928 > 300),
   so 510, and pass 3 stays there. Bin (510 + 2048) >> 6 = 39, so S(37),
   S(38) and S(39) tie at 3200 and k = 37. */
static void check_cluster_five(void)
{
  struct tpf_event event;
  struct tpf_result result;

  puts("cluster 5 with two late cells");
  clear_event(&event, 1);
  for (int slot = 0; slot < 32; slot++) {
    put(&event, 0, slot, 5, 100, slot < 30 ? 510 : 1500);
  }
  tpf_compute(&event, &result);
  expect("energy", result.energy[5], 3200);
  expect("mean1", result.mean[1][5], 572);
  expect("mean2", result.mean[2][5], 510);
  expect("mean3", result.mean[3][5], 510);
  expect("bin", result.bin, 37);
  expect("selected energy", result.selected_energy, 3200);
  expect("event time", result.event_time, 510);
  expect("count", result.count, 1);
  expect("word 0", (int64_t)result.words[0], 0x32007f85);
  expect("word 1", (int64_t)result.words[1], 0x0001032800c801feLL);
}

/* Cells at -2048 and 2047 of equal energy give T = -16383 over
   W = 32766, a tie at -0.5 that goes to -1. Both lie beyond window 2 of
   -1, so passes 2 and 3 are empty and -1 is kept. Cells at 0 and 1 give
   +0.5 and so 1. */
static void check_ties(void)
{
  struct tpf_event event;
  struct tpf_result result;

  puts("rounding ties in both signs");
  clear_event(&event, 7);
  put(&event, 3, 0, 9, 16383, -2048);
  put(&event, 4, 0, 9, 16383, 2047);
  put(&event, 5, 7, 10, 9, 0);
  put(&event, 5, 8, 10, 9, 1);
  tpf_compute(&event, &result);
  expect("cluster 9 energy", result.energy[9], 32766);
  expect("cluster 9 mean1", result.mean[1][9], -1);
  expect("cluster 9 mean2", result.mean[2][9], -1);
  expect("cluster 9 mean3", result.mean[3][9], -1);
  expect("cluster 10 mean3", result.mean[3][10], 1);

  /* Cluster 9 falls in bin 31 and cluster 10 in bin 32, so S(30) and
     S(31) tie at 32784 and k = 30. */
  expect("bin", result.bin, 30);
  expect("selected energy", result.selected_energy, 32784);

  /* (32766 * -1 + 18 * 1) / 32784 = -0.9989, so -1 */
  expect("event time", result.event_time, -1);
  expect("count", result.count, 2);
}

/* Equal energies in bins 16 and 47 tie, and the lower bin wins. */
static void check_histogram_tie(void)
{
  struct tpf_event event;
  struct tpf_result result;

  puts("histogram tie");
  clear_event(&event, 2);
  put(&event, 0, 0, 1, 100, -1000);
  put(&event, 1, 0, 2, 100, 1000);
  tpf_compute(&event, &result);
  expect("bin", result.bin, 14);
  expect("selected energy", result.selected_energy, 100);
  expect("event time", result.event_time, -1000);
  expect("count", result.count, 1);
  expect("word 0", (int64_t)result.words[0], (int64_t)tpf_cluster_word(1, -1000, 100));
}

/* A cluster whose cells all fall outside the window of a later pass keeps
   the mean of the pass before. */
static void check_emptied_clusters(void)
{
  struct tpf_event event;
  struct tpf_result result;

  puts("clusters emptied by clipping");
  clear_event(&event, 3);
  put(&event, 0, 0, 20, 50, 690);
  put(&event, 0, 1, 20, 50, 1310);
  put(&event, 1, 0, 21, 50, 840);
  put(&event, 1, 1, 21, 50, 1160);
  tpf_compute(&event, &result);
  expect("pass-2 empty mean1", result.mean[1][20], 1000);
  expect("pass-2 empty mean2", result.mean[2][20], 1000);
  expect("pass-2 empty mean3", result.mean[3][20], 1000);
  expect("pass-3 empty mean2", result.mean[2][21], 1000);
  expect("pass-3 empty mean3", result.mean[3][21], 1000);
  expect("event time", result.event_time, 1000);
  expect("count", result.count, 2);
}

/* no cell with energy */
static void check_empty_event(void)
{
  struct tpf_event event;
  struct tpf_result result;

  puts("event without energy");
  clear_event(&event, 4);
  put(&event, 2, 5, 33, 0, 700);
  tpf_compute(&event, &result);
  expect("count", result.count, 0);
  expect("word count", result.word_count, 1);
  expect("event word", (int64_t)result.words[0], 0x0004000000000000LL);
}

/* Full lanes of 16383 at 2047 in cluster 63: E = 384 * 16383 = 6291072
   in 23 bits on 12 lanes, 192 * 16383 = 3145536 on six, and bin 63 is
   reached by k = 61. */
static void check_full_energy(void)
{
  struct tpf_event event;
  struct tpf_result result;

  puts("full lanes at the extremes");
  clear_event(&event, 5);
  for (int lane = 0; lane < TPF_LANES; lane++) {
    for (int slot = 0; slot < TPF_SLOTS; slot++) {
      put(&event, lane, slot, 63, 16383, 2047);
    }
  }
  tpf_compute(&event, &result);
  expect("energy", result.energy[63], FULL_ENERGY);
  expect("mean3", result.mean[3][63], 2047);
  expect("bin", result.bin, 61);
  expect("event time", result.event_time, 2047);
  expect("word 0", (int64_t)result.words[0], (int64_t)FULL_WORD);
}

/* output window edges */
static void check_output_window(void)
{
  struct tpf_event event;
  struct tpf_result result;

  puts("output window edge");
  clear_event(&event, 6);
  put(&event, 0, 0, 0, 1000, 0);
  put(&event, 0, 1, 1, 1, 200);
  put(&event, 0, 2, 2, 1, -201);
  tpf_compute(&event, &result);
  expect("event time", result.event_time, 0);
  expect("count", result.count, 2);
  expect("word 1", (int64_t)result.words[1], (int64_t)tpf_cluster_word(1, 200, 1));
}

/* Release R = 100: markers in 100 and 101 are ignored, 102 to 749 are
   dropped, 750 is the first accepted, 1397 is 647 after it and dropped,
   and 1398 is accepted. */
static void check_acceptance(void)
{
  struct tpf_core core;
  static const int64_t markers[] = {100, 101, 102, 130, 749, 750, 1397, 1398};
  static const int outcomes[] = {
      TPF_MARKER_IGNORED, TPF_MARKER_IGNORED, TPF_MARKER_DROPPED,  TPF_MARKER_DROPPED,
      TPF_MARKER_DROPPED, TPF_MARKER_ACCEPTED, TPF_MARKER_DROPPED, TPF_MARKER_ACCEPTED};

  puts("marker acceptance");
  memset(&core, 0, sizeof core);
  tpf_core_reset_start(&core);
  expect("in reset", tpf_core_marker(&core, 50), TPF_MARKER_IGNORED);
  tpf_core_reset_end(&core, 100);
  for (unsigned i = 0; i < sizeof markers / sizeof markers[0]; i++) {
    char name[32];
    snprintf(name, sizeof name, "marker %" PRId64, markers[i]);
    expect(name, tpf_core_marker(&core, markers[i]), outcomes[i]);
  }
  expect("event count", core.event_count, 2);
  expect("drop count", core.drop_count, 4);

  tpf_core_reset_start(&core);
  expect("event count after reset", core.event_count, 0);
  expect("drop count after reset", core.drop_count, 0);

  puts("output cycles");
  expect("event-time word", tpf_output_cycle(750, 3, 2), 1350);
  expect("first cluster word", tpf_output_cycle(750, 3, 0), 1348);
  expect("64 cluster words", tpf_output_cycle(750, 65, 0), 1286);
}

/* A marker held high from R + 2 after a release at R = 100 is dropped
   647 times in each 648 cycles and accepted once, from R + 650 on. After
   65,535 drops the drop counter holds at 0xFFFF, while the event counter
   goes on counting, until a core reset clears both. The event counter
   wraps from 0xFFFF to 0. */
static void check_counters(void)
{
  struct tpf_core core;
  int64_t cycle;
  unsigned drops = 0;
  unsigned accepts = 0;
  unsigned event_before;

  puts("drop counter saturation");
  memset(&core, 0, sizeof core);
  tpf_core_reset_start(&core);
  tpf_core_reset_end(&core, 100);
  for (cycle = 102; drops < 65534; cycle++) {
    if (tpf_core_marker(&core, cycle) == TPF_MARKER_DROPPED) {
      drops++;
    } else {
      accepts++;
    }
  }
  expect("drop count at 65,534 drops", core.drop_count, 0xfffe);
  expect("event count at 65,534 drops", core.event_count, accepts);
  expect("drop 65,535", tpf_core_marker(&core, cycle++), TPF_MARKER_DROPPED);
  expect("drop count at 65,535 drops", core.drop_count, 0xffff);
  expect("drop 65,536", tpf_core_marker(&core, cycle++), TPF_MARKER_DROPPED);
  expect("drop count at 65,536 drops", core.drop_count, 0xffff);
  drops = 65536;
  event_before = core.event_count;
  for (; drops < 70000; cycle++) {
    if (tpf_core_marker(&core, cycle) == TPF_MARKER_DROPPED) {
      drops++;
    }
  }
  expect("drop count at 70,000 drops", core.drop_count, 0xffff);
  expect("events accepted while saturated", core.event_count > event_before, 1);

  tpf_core_reset_start(&core);
  expect("drop count after reset", core.drop_count, 0);
  tpf_core_reset_end(&core, cycle + 10);
  expect("first drop after reset", tpf_core_marker(&core, cycle + 12), TPF_MARKER_DROPPED);
  expect("drop count counts again", core.drop_count, 1);

  puts("event counter wrap");
  memset(&core, 0, sizeof core);
  tpf_core_reset_start(&core);
  tpf_core_reset_end(&core, 100);
  cycle = 102 + TPF_EVENT_SPACING;
  for (unsigned e = 0; e < 65535; e++, cycle += TPF_EVENT_SPACING) {
    tpf_core_marker(&core, cycle);
  }
  expect("event count at 65,535 events", core.event_count, 0xffff);
  expect("event 65,536", tpf_core_marker(&core, cycle), TPF_MARKER_ACCEPTED);
  expect("event count wraps to 0", core.event_count, 0);
  cycle += TPF_EVENT_SPACING;
  expect("event 65,537", tpf_core_marker(&core, cycle), TPF_MARKER_ACCEPTED);
  expect("event count after the wrap", core.event_count, 1);
  expect("drop count without drops", core.drop_count, 0);
}

/* ring segment, and the update that takes the segment from before the
   edge */
static void check_ring(void)
{
  struct tpf_ring ring;
  static const uint8_t captured[TPF_RING_BYTES] = {0x2c, CAPTURED_BYTE_1, 0x96, CAPTURED_BYTE_3, 0xc8,
                                                   CAPTURED_BYTE_5, 0x34, 0x12, 0xcd, 0xab};

  puts("ring segment");
  tpf_ring_reset(&ring);
  expect("reset out", tpf_ring_out(&ring), 0);
  tpf_ring_edge(&ring, 0, 1, 0, 0, 0x1234, 0xabcd);
  for (int i = 0; i < TPF_RING_BYTES; i++) {
    expect("captured byte", ring.segment[i], captured[i]);
  }
  expect("out after capture", tpf_ring_out(&ring), 0xab);
  expect("revision code",
         ring.segment[1] >> 4 | (ring.segment[3] & 0xf0) | (ring.segment[5] & 0xf0) << 4,
         EXPECTED_REVISION);

  tpf_ring_edge(&ring, 1, 0, 0, 0x55, 0, 0);
  expect("out after shift", tpf_ring_out(&ring), 0xcd);
  expect("byte 0 after shift", ring.segment[0], 0x55);

  /* Capture wins over the shift and loads the old windows, while the
     update takes bytes 55 2c, captured byte 1, 96, captured byte 3 and c8
     (11 and 40 for code 0x041). */
  tpf_ring_edge(&ring, 1, 1, 1, 0x77, 1, 2);
  expect("window2", ring.windows.pass2, 0xc55);
  expect("window3", ring.windows.pass3, 0x600 | CAPTURED_BYTE_1);
  expect("output window", ring.windows.output, 0x800 | CAPTURED_BYTE_3);
  expect("capture with old windows", ring.segment[0], 0x2c);
  expect("event count byte", ring.segment[6], 1);
  expect("drop count byte", ring.segment[8], 2);

  /* ten shifts replace the whole segment */
  for (int i = 0; i < TPF_RING_BYTES; i++) {
    tpf_ring_edge(&ring, 1, 0, 0, (uint8_t)(0xf0 + i), 0, 0);
  }
  expect("byte 9 after ten shifts", tpf_ring_out(&ring), 0xf0);
  expect("byte 0 after ten shifts", ring.segment[0], 0xf9);
  tpf_ring_edge(&ring, 0, 0, 1, 0, 0, 0);
  expect("window2 ignores bits 7:4", ring.windows.pass2, 0x8f9);
  expect("window3 ignores bits 7:4", ring.windows.pass3, 0x6f7);
  expect("output window ignores bits 7:4", ring.windows.output, 0x4f5);
}

int main(void)
{
  printf("model of %d lanes, revision code %03x\n", TPF_LANES, (unsigned)TPF_REVISION);
  check_rounding();
  check_words();
  check_cluster_five();
  check_ties();
  check_histogram_tie();
  check_emptied_clusters();
  check_empty_event();
  check_full_energy();
  check_output_window();
  check_acceptance();
  check_counters();
  check_ring();

  printf("%d passed, %d failed\n", checks - failures, failures);
  return failures ? 1 : 0;
}
