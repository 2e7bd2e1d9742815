#include <cstdio>
#include <cmath>
#include <cstdlib>

#include "switch_model.h"

using namespace switch_model;

namespace {

void print_row(const OnsetFlow& flow) {
  OnsetResult r = predict_onset(flow);
  printf("%+8.1f %+9.1f %6d %5d  ", flow.ingress_ppm_tenths / 10.0, flow.reference_ppm_tenths / 10.0,
         flow.threshold_shift, flow.frame_bytes);
  if (r.first_refused < 0) {
    printf("no refusal within %.0f us\n", flow.time_limit_us);
    return;
  }
  printf("%10ld %12.1f %6d %6d %6d %6d %8d %6ld\n", r.first_refused, r.decision_us, r.queue_cells, r.queue_frames,
         r.shared_free, r.port_cells, r.transmit_cells, r.frames_held);
}

}  // namespace

int main(int argc, char** argv) {
  printf("%8s %9s %6s %5s  %10s %12s %6s %6s %6s %6s %8s %6s\n", "rx ppm", "ref ppm", "shift", "bytes",
         "refused", "decision us", "queue", "frames", "shared", "port", "transmit", "held");
  if (argc >= 4) {
    OnsetFlow flow;
    flow.ingress_ppm_tenths = int(std::lround(atof(argv[1]) * 10.0));
    flow.reference_ppm_tenths = int(std::lround(atof(argv[2]) * 10.0));
    flow.threshold_shift = atoi(argv[3]);
    if (argc >= 5) flow.frame_bytes = atoi(argv[4]);
    if (argc >= 6) flow.egress_shift_ns = atof(argv[5]);
    print_row(flow);
    return 0;
  }

  // Sender 100 ppm fast, switch 100 ppm slow, factors 1/2 to 2
  for (int shift : {-1, 0, 1}) {
    OnsetFlow flow;
    flow.ingress_ppm_tenths = 1000;
    flow.reference_ppm_tenths = -1000;
    flow.threshold_shift = shift;
    print_row(flow);
  }
  return 0;
}
