#pragma once
#include <string>

#include "netlist.h"

namespace eco {

struct Snapshot;

// Cross-checks of a snapshot that has been read: names resolve, grids and
// scenes are complete. Throws InputError on the first fault.
void validate_snapshot(const Snapshot& snapshot);

}  // namespace eco
