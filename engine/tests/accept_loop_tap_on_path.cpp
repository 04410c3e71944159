#include "accept_loop_tap_path.h"

using namespace accept;

int main() {
  return run("accept_loop_tap_on_path", [](Suite& suite, const fs::path& scratch) {
    tap_path::check_revision(suite, scratch, "revised.v", 4, true);
  });
}
