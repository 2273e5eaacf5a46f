plan fits 4 - true
plan too_wide 5 fits true
