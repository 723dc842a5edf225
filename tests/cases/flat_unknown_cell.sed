0,/^\( *\)fakeregfile_128x64 /s//\1fakeregfile_128x64_missing /
