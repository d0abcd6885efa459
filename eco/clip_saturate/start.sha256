cce2be97aec3011145d4fac1d89af5d0be8501565f42e7f038fa3ed9c09385e9  final.def of hurley_ssbi_compact, release 1.3
