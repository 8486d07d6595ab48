/* Mineral-TPF reference model */

#ifndef TPF_MODEL_H
#define TPF_MODEL_H

#include <stdint.h>

/* Lane count and revision code of the build. The 12-lane block is the
   default, and the six-lane derivative builds with -DTPF_LANES=6
   -DTPF_REVISION=0x111. */
#ifndef TPF_LANES
#define TPF_LANES 12
#endif
#ifndef TPF_REVISION
#define TPF_REVISION 0x041
#endif

#if TPF_LANES < 6 || TPF_LANES > 12 || TPF_LANES % 2 != 0
#error "TPF_LANES must be an even count from 6 to 12, since the cell buffers pair the lanes"
#endif
#if TPF_REVISION < 0 || TPF_REVISION > 0xfff
#error "TPF_REVISION must fit its 12 bits"
#endif

enum {
  TPF_SLOTS = 32,
  TPF_CLUSTERS = 64,
  TPF_BINS = 64,
  TPF_EVENT_SPACING = 648,
  TPF_OUTPUT_OFFSET = 600,
  TPF_RING_BYTES = 10,
  TPF_MEAN_MIN = -2048,
  TPF_MEAN_MAX = 2047,
  TPF_DROP_MAX = 0xffff
};

struct tpf_windows {
  unsigned pass2;
  unsigned pass3;
  unsigned output;
};

/* cells of one accepted event */
struct tpf_event {
  uint8_t valid[TPF_LANES][TPF_SLOTS];
  uint32_t word[TPF_LANES][TPF_SLOTS];
  struct tpf_windows windows;
  unsigned number;
};

struct tpf_result {
  int64_t energy[TPF_CLUSTERS];
  int mean[4][TPF_CLUSTERS];
  int64_t histogram[TPF_BINS];
  int bin;
  int64_t selected_energy;
  int event_time;
  int count;
  uint64_t words[TPF_CLUSTERS + 1];
  int word_count;
};

/* lane and output word fields */
uint32_t tpf_lane_word(unsigned cluster, unsigned energy, int time);
unsigned tpf_word_cluster(uint32_t word);
unsigned tpf_word_energy(uint32_t word);
int tpf_word_time(uint32_t word);
uint64_t tpf_cluster_word(unsigned cluster, int mean, int64_t energy);
uint64_t tpf_event_word(int time, int64_t energy, unsigned bin, unsigned count, unsigned number);

/* event computation */
int tpf_round_divide(int64_t numerator, int64_t denominator);
void tpf_compute(const struct tpf_event *event, struct tpf_result *result);
int64_t tpf_output_cycle(int64_t marker_cycle, int word_count, int index);

/* marker acceptance and counters */
enum tpf_marker_outcome {
  TPF_MARKER_IGNORED,
  TPF_MARKER_DROPPED,
  TPF_MARKER_ACCEPTED
};

struct tpf_core {
  int in_reset;
  int64_t reset_release;
  int64_t last_accepted;
  int have_accepted;
  unsigned event_count;
  unsigned drop_count;
};

void tpf_core_reset_start(struct tpf_core *core);
void tpf_core_reset_end(struct tpf_core *core, int64_t release_cycle);
enum tpf_marker_outcome tpf_core_marker(struct tpf_core *core, int64_t cycle);

/* register ring segment */
struct tpf_ring {
  uint8_t segment[TPF_RING_BYTES];
  struct tpf_windows windows;
};

void tpf_ring_reset(struct tpf_ring *ring);
void tpf_ring_edge(struct tpf_ring *ring, int shift, int capture, int update, uint8_t data,
                   unsigned event_count, unsigned drop_count);
uint8_t tpf_ring_out(const struct tpf_ring *ring);

extern const struct tpf_windows tpf_reset_windows;

#endif
