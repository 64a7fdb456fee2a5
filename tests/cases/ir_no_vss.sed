# Slice results without the VSS rail
/^VSS_/d
