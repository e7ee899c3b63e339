# Run the gain phase on a variance of 0, so that only a negative S ends the update.
s/assign variance_positive = !variance\[43\] && (variance != '0);/assign variance_positive = !variance[43];/
