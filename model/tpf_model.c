/* Mineral-TPF reference model */

#include <string.h>

#include "tpf_model.h"

const struct tpf_windows tpf_reset_windows = {300, 150, 200};

/* lane and output word fields */
uint32_t tpf_lane_word(unsigned cluster, unsigned energy, int time)
{
  return ((uint32_t)(cluster & 0x3f) << 26) | ((uint32_t)(energy & 0x3fff) << 12) |
         ((uint32_t)time & 0xfff);
}

unsigned tpf_word_cluster(uint32_t word)
{
  return word >> 26;
}

unsigned tpf_word_energy(uint32_t word)
{
  return (word >> 12) & 0x3fff;
}

int tpf_word_time(uint32_t word)
{
  int time = (int)(word & 0xfff);
  return time >= 2048 ? time - 4096 : time;
}

uint64_t tpf_cluster_word(unsigned cluster, int mean, int64_t energy)
{
  return ((uint64_t)energy & 0x7fffff) << 18 | ((uint64_t)(uint32_t)mean & 0xfff) << 6 |
         (cluster & 0x3f);
}

uint64_t tpf_event_word(int time, int64_t energy, unsigned bin, unsigned count, unsigned number)
{
  return ((uint64_t)number & 0xffff) << 48 | ((uint64_t)count & 0x7f) << 41 |
         ((uint64_t)bin & 0x3f) << 35 | ((uint64_t)energy & 0x7fffff) << 12 |
         ((uint64_t)(uint32_t)time & 0xfff);
}

/* Round the magnitude so that an exact half goes away from zero for
   either sign, then saturate. */
int tpf_round_divide(int64_t numerator, int64_t denominator)
{
  int64_t magnitude = numerator < 0 ? -numerator : numerator;
  int64_t quotient = (2 * magnitude + denominator) / (2 * denominator);

  if (numerator < 0) {
    quotient = -quotient;
  }
  if (quotient < TPF_MEAN_MIN) {
    quotient = TPF_MEAN_MIN;
  }
  if (quotient > TPF_MEAN_MAX) {
    quotient = TPF_MEAN_MAX;
  }
  return (int)quotient;
}

static unsigned pass_window(const struct tpf_windows *windows, int pass)
{
  return pass == 2 ? windows->pass2 : windows->pass3;
}

void tpf_compute(const struct tpf_event *event, struct tpf_result *result)
{
  memset(result, 0, sizeof *result);

  /* three passes, clipped from the second on */
  for (int pass = 1; pass <= 3; pass++) {
    int64_t weight[TPF_CLUSTERS] = {0};
    int64_t weighted_time[TPF_CLUSTERS] = {0};

    for (int lane = 0; lane < TPF_LANES; lane++) {
      for (int slot = 0; slot < TPF_SLOTS; slot++) {
        if (!event->valid[lane][slot]) {
          continue;
        }
        uint32_t word = event->word[lane][slot];
        unsigned cluster = tpf_word_cluster(word);
        int64_t energy = tpf_word_energy(word);
        int time = tpf_word_time(word);
        if (pass > 1) {
          int difference = time - result->mean[pass - 1][cluster];
          if (difference < 0) {
            difference = -difference;
          }
          if ((unsigned)difference > pass_window(&event->windows, pass)) {
            continue;
          }
        }
        weight[cluster] += energy;
        weighted_time[cluster] += energy * time;
      }
    }

    for (int cluster = 0; cluster < TPF_CLUSTERS; cluster++) {
      if (weight[cluster] > 0) {
        result->mean[pass][cluster] = tpf_round_divide(weighted_time[cluster], weight[cluster]);
      } else {
        result->mean[pass][cluster] = result->mean[pass - 1][cluster];
      }
      if (pass == 1) {
        result->energy[cluster] = weight[cluster];
      }
    }
  }

  /* histogram of pass-1 energy over final-mean bins */
  for (int cluster = 0; cluster < TPF_CLUSTERS; cluster++) {
    if (result->energy[cluster] > 0) {
      result->histogram[(result->mean[3][cluster] + 2048) >> 6] += result->energy[cluster];
    }
  }

  /* three adjacent bins, ties to the lower bin */
  result->bin = 0;
  result->selected_energy = -1;
  for (int bin = 0; bin <= TPF_BINS - 3; bin++) {
    int64_t sum = result->histogram[bin] + result->histogram[bin + 1] + result->histogram[bin + 2];
    if (sum > result->selected_energy) {
      result->selected_energy = sum;
      result->bin = bin;
    }
  }

  /* event time over the selected bins */
  if (result->selected_energy == 0) {
    result->event_time = 0;
  } else {
    int64_t weighted_mean = 0;
    for (int cluster = 0; cluster < TPF_CLUSTERS; cluster++) {
      int bin = (result->mean[3][cluster] + 2048) >> 6;
      if (result->energy[cluster] > 0 && bin >= result->bin && bin <= result->bin + 2) {
        weighted_mean += result->energy[cluster] * result->mean[3][cluster];
      }
    }
    result->event_time = tpf_round_divide(weighted_mean, result->selected_energy);
  }

  /* clusters in the output window, then the event-time word */
  for (int cluster = 0; cluster < TPF_CLUSTERS; cluster++) {
    int difference = result->mean[3][cluster] - result->event_time;
    if (difference < 0) {
      difference = -difference;
    }
    if (result->energy[cluster] > 0 && (unsigned)difference <= event->windows.output) {
      result->words[result->count] =
          tpf_cluster_word(cluster, result->mean[3][cluster], result->energy[cluster]);
      result->count++;
    }
  }
  result->words[result->count] =
      tpf_event_word(result->event_time, result->selected_energy, result->bin, result->count,
                     event->number);
  result->word_count = result->count + 1;
}

/* The event-time word leaves in cycle t+600, and the cluster words
   directly before it. */
int64_t tpf_output_cycle(int64_t marker_cycle, int word_count, int index)
{
  return marker_cycle + TPF_OUTPUT_OFFSET - (word_count - 1) + index;
}

/* marker acceptance and counters */
void tpf_core_reset_start(struct tpf_core *core)
{
  core->in_reset = 1;
  core->have_accepted = 0;
  core->event_count = 0;
  core->drop_count = 0;
}

void tpf_core_reset_end(struct tpf_core *core, int64_t release_cycle)
{
  core->in_reset = 0;
  core->reset_release = release_cycle;
}

/* Markers in cycles R and R+1 meet the synchronized reset and are ignored.
   The spacing rule then counts from R+2. The event counter wraps, and the
   drop counter holds at 0xFFFF until a core reset. */
enum tpf_marker_outcome tpf_core_marker(struct tpf_core *core, int64_t cycle)
{
  if (core->in_reset || cycle < core->reset_release + 2) {
    return TPF_MARKER_IGNORED;
  }
  if (cycle < core->reset_release + 2 + TPF_EVENT_SPACING ||
      (core->have_accepted && cycle < core->last_accepted + TPF_EVENT_SPACING)) {
    if (core->drop_count < TPF_DROP_MAX) {
      core->drop_count++;
    }
    return TPF_MARKER_DROPPED;
  }
  core->event_count = (core->event_count + 1) & 0xffff;
  core->last_accepted = cycle;
  core->have_accepted = 1;
  return TPF_MARKER_ACCEPTED;
}

/* register ring segment */
void tpf_ring_reset(struct tpf_ring *ring)
{
  memset(ring->segment, 0, sizeof ring->segment);
  ring->windows = tpf_reset_windows;
}

void tpf_ring_edge(struct tpf_ring *ring, int shift, int capture, int update, uint8_t data,
                   unsigned event_count, unsigned drop_count)
{
  uint8_t before[TPF_RING_BYTES];
  memcpy(before, ring->segment, sizeof before);

  /* bits 7:4 of bytes 1, 3 and 5 carry the revision code, low nibble first */
  if (capture) {
    ring->segment[0] = ring->windows.pass2 & 0xff;
    ring->segment[1] = ((ring->windows.pass2 >> 8) & 0x0f) | (TPF_REVISION & 0x00f) << 4;
    ring->segment[2] = ring->windows.pass3 & 0xff;
    ring->segment[3] = ((ring->windows.pass3 >> 8) & 0x0f) | (TPF_REVISION & 0x0f0);
    ring->segment[4] = ring->windows.output & 0xff;
    ring->segment[5] = ((ring->windows.output >> 8) & 0x0f) | (TPF_REVISION & 0xf00) >> 4;
    ring->segment[6] = event_count & 0xff;
    ring->segment[7] = (event_count >> 8) & 0xff;
    ring->segment[8] = drop_count & 0xff;
    ring->segment[9] = (drop_count >> 8) & 0xff;
  } else if (shift) {
    for (int i = TPF_RING_BYTES - 1; i > 0; i--) {
      ring->segment[i] = before[i - 1];
    }
    ring->segment[0] = data;
  }

  if (update) {
    ring->windows.pass2 = before[0] | (unsigned)(before[1] & 0x0f) << 8;
    ring->windows.pass3 = before[2] | (unsigned)(before[3] & 0x0f) << 8;
    ring->windows.output = before[4] | (unsigned)(before[5] & 0x0f) << 8;
  }
}

uint8_t tpf_ring_out(const struct tpf_ring *ring)
{
  return ring->segment[TPF_RING_BYTES - 1];
}
