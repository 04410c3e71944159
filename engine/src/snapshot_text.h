#pragma once
#include <cmath>
#include <cstdint>
#include <string>
#include <string_view>
#include <vector>

namespace eco {

// Line reader for the plain text formats: blank lines and '#' comments are
// skipped, fields are split on spaces.
class TextFile {
 public:
  explicit TextFile(const std::string& path);  // reads the whole file

  bool next();  // advances to the next record; false at the end
  const std::vector<std::string_view>& fields() const { return fields_; }
  size_t size() const { return fields_.size(); }
  std::string_view operator[](size_t i) const { return fields_[i]; }
  std::string text(size_t i) const { return std::string(fields_[i]); }
  int line() const { return line_; }
  const std::string& path() const { return path_; }

  [[noreturn]] void fail(const std::string& message) const;
  void expect_fields(size_t count) const;
  void expect_at_least(size_t count) const;

  int64_t integer(size_t i) const;
  double real(size_t i) const;
  double real_or_none(size_t i) const;  // '-' gives NaN

 private:
  std::string path_;
  std::string content_;
  size_t position_ = 0;
  int line_ = 0;
  std::vector<std::string_view> fields_;
};

inline bool is_none(double value) { return std::isnan(value); }

}  // namespace eco
