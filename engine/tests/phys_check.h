#pragma once
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>

inline int& check_failures() {
  static int failures = 0;
  return failures;
}

#define CHECK(condition)                                                          \
  do {                                                                            \
    if (!(condition)) {                                                           \
      std::fprintf(stderr, "%s:%d: check failed: %s\n", __FILE__, __LINE__, #condition); \
      ++check_failures();                                                         \
    }                                                                             \
  } while (0)

#define CHECK_NEAR(value, expected, tolerance)                                    \
  do {                                                                            \
    double got_ = (value), want_ = (expected);                                    \
    if (!(std::fabs(got_ - want_) <= (tolerance))) {                              \
      std::fprintf(stderr, "%s:%d: %s is %.6g, expected %.6g\n", __FILE__, __LINE__, #value, got_, want_); \
      ++check_failures();                                                         \
    }                                                                             \
  } while (0)

inline int check_result(const char* name) {
  if (check_failures() == 0) {
    std::printf("%s: all checks passed\n", name);
    return 0;
  }
  std::printf("%s: %d checks failed\n", name, check_failures());
  return 1;
}
